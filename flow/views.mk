# Hand-off views of both levels after the ECO

VIEWS_DIR := $(BUILD)/views
ENGINE_HANDOFF_DIR := $(ENGINE_ECO_DIR)/views
ENGINE_HANDOFF_VIEWS := $(ENGINE_HANDOFF_DIR)/nlb_engine.lef $(ENGINE_HANDOFF_DIR)/nlb_engine_ss.lib \
  $(ENGINE_HANDOFF_DIR)/nlb_engine_tt.lib $(ENGINE_HANDOFF_DIR)/nlb_engine_ff.lib

.PHONY: views

# Engine timing views and abstract, one corner a session
$(ENGINE_HANDOFF_DIR)/timing.stamp: $(ENGINE_ECO_DIR)/final.odb $(TILE_ECO_VIEWS) FORCE
	$(STAMP) $(ENGINE_ECO_DIR)/final.odb $(ENGINE_ECO_DIR)/final.spef $(TILE_ECO_VIEWS) $(KIT_LIBERTY) \
	  constraints/nlb_engine.sdc flow/views.tcl
$(ENGINE_HANDOFF_VIEWS) &: $(ENGINE_HANDOFF_DIR)/timing.stamp
	$(ENGINE_ECO_ENV) KIT_DIR=$(KIT_DIR) VIEWS_OUT=$(ENGINE_HANDOFF_DIR) VIEWS_STEP=timing CORNER=SS \
	  $(call lay_out,flow/views.tcl,$(ENGINE_HANDOFF_DIR)/timing_ss.log)
	$(ENGINE_ECO_ENV) KIT_DIR=$(KIT_DIR) VIEWS_OUT=$(ENGINE_HANDOFF_DIR) VIEWS_STEP=timing CORNER=TT \
	  $(call lay_out,flow/views.tcl,$(ENGINE_HANDOFF_DIR)/timing_tt.log)
	$(ENGINE_ECO_ENV) KIT_DIR=$(KIT_DIR) VIEWS_OUT=$(ENGINE_HANDOFF_DIR) VIEWS_STEP=timing CORNER=FF \
	  $(call lay_out,flow/views.tcl,$(ENGINE_HANDOFF_DIR)/timing_ff.log)

# Constraints of each mode of one level, as sign-off reads them on the finished layout
# $(call mode_constraints,LEVEL,ECO_DIR,ENV,EXTRA_INPUTS)
define mode_constraints
$(2)/views/constraints.stamp: $(2)/final.odb $(4) FORCE
	@mkdir -p $(2)/views
	$$(STAMP) $(2)/final.odb $(2)/final.spef $(4) $$(KIT_LIBERTY) constraints/$(1).sdc flow/views.tcl
$(2)/views/$(1)_func.sdc $(2)/views/$(1)_shift.sdc &: $(2)/views/constraints.stamp
	$(3) KIT_DIR=$$(KIT_DIR) VIEWS_OUT=$(2)/views VIEWS_STEP=sdc CORNER=SS SIGNOFF_MODE=func \
	  $$(call lay_out,flow/views.tcl,$(2)/views/sdc_func.log)
	$(3) KIT_DIR=$$(KIT_DIR) VIEWS_OUT=$(2)/views VIEWS_STEP=sdc CORNER=SS SIGNOFF_MODE=shift \
	  $$(call lay_out,flow/views.tcl,$(2)/views/sdc_shift.log)
endef

$(eval $(call mode_constraints,nlb_tile,$(TILE_ECO_DIR),$(TILE_ECO_ENV),))
$(eval $(call mode_constraints,nlb_engine,$(ENGINE_ECO_DIR),$(ENGINE_ECO_ENV),$(TILE_ECO_VIEWS)))

# Gather the views of one level
# The kit's extraction rules hold one process corner, so the SPEF of every corner is the same
# extraction, written once for each corner's name.
# $(call gather_views,LEVEL,ECO_DIR,LEF,LIBERTY_PREFIX)
define gather_views
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $(2)/final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(3) $(VIEWS_DIR)/$(1)/$(1).lef
	for corner in ss tt ff; do \
	  cp $(4)_$$corner.lib $(VIEWS_DIR)/$(1)/$(1)_$$corner.lib && \
	  cp $(2)/final.spef $(VIEWS_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	cp $(2)/final.v $(VIEWS_DIR)/$(1)/$(1).v
	cp $(2)/views/$(1)_func.sdc $(2)/views/$(1)_shift.sdc $(VIEWS_DIR)/$(1)/
endef

views: eco-tile eco-engine $(ENGINE_HANDOFF_VIEWS) $(TILE_ECO_DIR)/views/nlb_tile_func.sdc \
  $(ENGINE_ECO_DIR)/views/nlb_engine_func.sdc
	rm -rf $(VIEWS_DIR)
	$(call gather_views,nlb_tile,$(TILE_ECO_DIR),$(TILE_ECO_LEF),$(TILE_ECO_DIR)/nlb_tile)
	$(call gather_views,nlb_engine,$(ENGINE_ECO_DIR),$(ENGINE_HANDOFF_DIR)/nlb_engine.lef,$(ENGINE_HANDOFF_DIR)/nlb_engine)
	cp flow/engine_pins_south.txt $(VIEWS_DIR)/nlb_engine/nlb_engine_pins_south.txt
	python3 flow/views_manifest.py $(VIEWS_DIR)
	python3 flow/views_manifest.py --order-only $(TILE_DIR)/nlb_tile

# Show that the view list refuses a tile whose FF parasitics are missing, and one whose FF
# timing view holds the SS clock to output, as a view written with several corners loaded does
VIEWS_TEST_DIR := $(BUILD)/views_test
.PHONY: test-views
test-views:
	rm -rf $(VIEWS_TEST_DIR) && mkdir -p $(VIEWS_TEST_DIR)/nlb_tile
	ln -s $(abspath $(VIEWS_DIR))/nlb_tile/* $(VIEWS_TEST_DIR)/nlb_tile/
	rm $(VIEWS_TEST_DIR)/nlb_tile/nlb_tile_ff.spef
	! python3 flow/views_manifest.py $(VIEWS_TEST_DIR) --levels nlb_tile > $(VIEWS_TEST_DIR)/check.log
	grep 'FAIL views: nlb_tile/nlb_tile_ff.spef is missing or empty' $(VIEWS_TEST_DIR)/check.log
	@echo "test-views: the tile without FF parasitics is refused"
	rm -rf $(VIEWS_TEST_DIR) && mkdir -p $(VIEWS_TEST_DIR)/nlb_tile
	ln -s $(abspath $(VIEWS_DIR))/nlb_tile/* $(VIEWS_TEST_DIR)/nlb_tile/
	rm $(VIEWS_TEST_DIR)/nlb_tile/nlb_tile_ff.lib
	ln -s $(abspath $(VIEWS_DIR))/nlb_tile/nlb_tile_ss.lib $(VIEWS_TEST_DIR)/nlb_tile/nlb_tile_ff.lib
	! python3 flow/views_manifest.py $(VIEWS_TEST_DIR) --levels nlb_tile > $(VIEWS_TEST_DIR)/check.log
	grep 'FAIL views: nlb_tile/nlb_tile_ff.lib is not faster than nlb_tile/nlb_tile_tt.lib on \([0-9]*\) of \1 ' $(VIEWS_TEST_DIR)/check.log
	@echo "test-views: the tile whose FF view holds the SS clock to output is refused"
