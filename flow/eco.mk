# Kit-update ECO of both levels

KIT_RC ?= $(KIT_DIR)/setRC.tcl
KIT_RULES ?= $(KIT_DIR)/rcx_patterns.rules
KIT_FILES = $(KIT_DIR)/banned.txt $(KIT_DIR)/replacements.txt $(KIT_RC) $(KIT_RULES)
KIT_LIBERTY = $(sort $(wildcard $(KIT_DIR)/lib/NLDM/*.lib*))

TILE_ECO_DIR := $(BUILD)/nlb_tile_eco
ENGINE_ECO_DIR := $(BUILD)/nlb_engine_eco
TILE_ECO_LEF := $(TILE_ECO_DIR)/nlb_tile.lef
TILE_ECO_VIEWS := $(TILE_ECO_LEF) $(TILE_ECO_DIR)/nlb_tile_ss.lib $(TILE_ECO_DIR)/nlb_tile_tt.lib \
  $(TILE_ECO_DIR)/nlb_tile_ff.lib

# ECO settings
# Repair runs at SS and FF on the raised extraction, in at most four rounds after the swap. It
# aims 10 ps past setup, because the tile's first repair round ended 5 ps below its estimate
# once routed and extracted, and keeps 5 ps of hold (12 ps at the engine).
ECO_ENV := CORNERS="$(LAYOUT_CORNERS)" KIT_DIR=$(KIT_DIR) KIT_RC=$(KIT_RC) KIT_RULES=$(KIT_RULES) \
  GROUTE_ADJUSTMENT=0.25 ECO_ROUNDS=4 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5
TILE_ECO_ENV := LEVEL=nlb_tile START_DIR=$(TILE_DIR) BUILD_DIR=$(TILE_ECO_DIR) MACROS="$(TILE_MACROS)" \
  BLOCKS="" SIGNAL_LAYERS=M2-M6
ENGINE_ECO_ENV := LEVEL=nlb_engine START_DIR=$(ENGINE_DIR) BUILD_DIR=$(ENGINE_ECO_DIR) \
  MACROS="$(ENGINE_MACROS)" BLOCKS=$(TILE_ECO_DIR)/nlb_tile SIGNAL_LAYERS=M2-M7

# The engine keeps its routed stage's wider hold margin.
ENGINE_ECO_MARGINS := ECO_HOLD_MARGIN=12

.PHONY: eco-tile eco-engine eco-patches

eco-tile: $(TILE_ECO_DIR)/final.gds $(TILE_ECO_VIEWS) $(TILE_ECO_DIR)/nlb_tile.patch $(TILE_ECO_DIR)/synth.v
eco-engine: $(ENGINE_ECO_DIR)/final.gds $(ENGINE_ECO_DIR)/nlb_engine.patch $(ENGINE_ECO_DIR)/synth.v

# ECO rounds of one level, from its routed start layout to its final layout
# $(call eco_level,LEVEL,START_DIR,ECO_DIR,ENV,EXTRA_INPUTS,LEVEL_SETTINGS)
# LEVEL_SETTINGS override the shared ECO settings.
define eco_level
$(3)/eco.stamp: $(2)/final.odb $(KIT_DIR)/kit_update.rpt $(5) FORCE
	$$(STAMP) $(2)/final.odb $(KIT_FILES) $$(KIT_LIBERTY) $(5) constraints/$(1).sdc flow/eco.tcl $(4) $(ECO_ENV) $(6)
$(3)/final.odb $(3)/final.def $(3)/final.v $(3)/final.spef &: $(3)/eco.stamp
	$(4) $(ECO_ENV) $(6) $$(call lay_out,flow/eco.tcl,$(3)/eco.log)

# Synthesized netlist in the updated kit's cells, for the equivalence check of the ECO layout
# Each banned cell is renamed to its replacement, which has the same pins and function.
$(3)/synth.v: $(2)/synth.v $(KIT_DIR)/kit_update.rpt
	@mkdir -p $(3)
	awk 'NR == FNR { swap[$$$$1] = $$$$2; next } ($$$$1 in swap) { sub($$$$1, swap[$$$$1]) } { print }' \
	  $(KIT_DIR)/replacements.txt $(2)/synth.v > $$@.tmp
	mv $$@.tmp $$@

$(3)/$(1).patch: $(3)/final.def $(KIT_DIR)/kit_update.rpt flow/eco_patch.py
	python3 flow/eco_patch.py --level $(1) --before $(2)/final.def --after $(3)/final.def \
	  --replacements $(KIT_DIR)/replacements.txt --target eco-$(subst nlb_,,$(1)) > $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call eco_level,nlb_tile,$(TILE_DIR),$(TILE_ECO_DIR),$(TILE_ECO_ENV),))
$(eval $(call eco_level,nlb_engine,$(ENGINE_DIR),$(ENGINE_ECO_DIR),$(ENGINE_ECO_ENV),$(TILE_ECO_VIEWS),$(ENGINE_ECO_MARGINS)))

# Tile views for the engine, from the finished ECO, one corner a session
$(TILE_ECO_DIR)/views.stamp: $(TILE_ECO_DIR)/final.odb FORCE
	$(STAMP) $(TILE_ECO_DIR)/final.odb $(TILE_ECO_DIR)/final.spef $(KIT_LIBERTY) constraints/nlb_tile.sdc flow/eco.tcl
$(TILE_ECO_VIEWS) &: $(TILE_ECO_DIR)/views.stamp
	$(TILE_ECO_ENV) $(ECO_ENV) ECO_STEP=views CORNER=SS $(call lay_out,flow/eco.tcl,$(TILE_ECO_DIR)/views_ss.log)
	$(TILE_ECO_ENV) $(ECO_ENV) ECO_STEP=views CORNER=TT $(call lay_out,flow/eco.tcl,$(TILE_ECO_DIR)/views_tt.log)
	$(TILE_ECO_ENV) $(ECO_ENV) ECO_STEP=views CORNER=FF $(call lay_out,flow/eco.tcl,$(TILE_ECO_DIR)/views_ff.log)

# GDS of one finished level, merged as for the levels before the ECO
# $(call eco_gds,LEVEL,DIR,BLOCK_GDS,MACROS,BLOCK_LEFS)
define eco_gds
$(2)/final.gds: $(2)/final.def $(3) flow/gds_merge.py
	$$(KLAYOUT_PYTHON) flow/gds_merge.py --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt --def $(2)/final.def \
	  $$(foreach lef,$$(CELL_LEF) $$(foreach macro,$(4),$$(PLATFORM_DIR)/lef/$$(macro).lef) $(5),--lef $$(lef)) \
	  $$(foreach gds,$$(CELL_GDS) $(3),--gds $$(gds)) --allow-empty 'fakeram.*' --top $(1) --out $$@ \
	  > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
endef

$(eval $(call eco_gds,nlb_tile,$(TILE_ECO_DIR),,$(TILE_MACROS),))
$(eval $(call eco_gds,nlb_engine,$(ENGINE_ECO_DIR),$(TILE_ECO_DIR)/final.gds,$(ENGINE_MACROS),$(TILE_ECO_LEF)))

# Committed copies of the ECO patches, which sign-off compares with the ones just built
eco-patches: $(TILE_ECO_DIR)/nlb_tile.patch $(ENGINE_ECO_DIR)/nlb_engine.patch
	cp $(TILE_ECO_DIR)/nlb_tile.patch eco/nlb_tile.patch
	cp $(ENGINE_ECO_DIR)/nlb_engine.patch eco/nlb_engine.patch

# Checks of the ECO layouts
# No banned instance may remain, and the final round's router check must be clean.
.PHONY: check-banned-eco check-router-eco

check-banned-eco: $(TILE_ECO_DIR)/final.v $(ENGINE_ECO_DIR)/final.v
	python3 flow/count_banned.py --banned $(KIT_DIR)/banned.txt $(TILE_ECO_DIR)/final.v
	python3 flow/count_banned.py --banned $(KIT_DIR)/banned.txt $(ENGINE_ECO_DIR)/final.v

check-router-eco: $(TILE_ECO_DIR)/final.def $(ENGINE_ECO_DIR)/final.def
	python3 flow/metrics.py router --level nlb_tile_eco $(TILE_ECO_DIR)/final_router.log $(TILE_ECO_DIR)/final_drc.rpt \
	  --level nlb_engine_eco $(ENGINE_ECO_DIR)/final_router.log $(ENGINE_ECO_DIR)/final_drc.rpt --pending $(PENDING)

# Pictures of the ECO'd levels for the run records
.PHONY: record-images-eco
record-images-eco: $(TILE_ECO_DIR)/final.def $(ENGINE_ECO_DIR)/final.def
	@mkdir -p runs/images
	$(TILE_ECO_ENV) STAGE=final IMAGE=runs/images/nlb_tile_eco.png IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/image.tcl > $(TILE_ECO_DIR)/image.log 2>&1
	$(ENGINE_ECO_ENV) STAGE=final IMAGE=runs/images/nlb_engine_eco.png QT_QPA_PLATFORM=offscreen \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/image.tcl > $(ENGINE_ECO_DIR)/image.log 2>&1
	$(ENGINE_ECO_ENV) STAGE=final IMAGE=runs/images/nlb_engine_small.png IMAGE_WIDTH=440 QT_QPA_PLATFORM=offscreen \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/image.tcl > $(ENGINE_ECO_DIR)/image_small.log 2>&1
