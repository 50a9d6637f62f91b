# Equivalence of the netlists with the RTL

# Include after the Makefile sets BUILD, TILE_DIR, ENGINE_DIR and the macro lists, because the
# targets below name them as prerequisites.

EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600
EQCHECK_MEMORY_GB ?= 7
EQCHECK_TILE_NETLIST ?= $(TILE_DIR)/final.v
EQCHECK_ENGINE_NETLIST ?= $(ENGINE_DIR)/final.v

# Run folders
# eqcheck refuses a path through a symbolic link, such as the build link of a checkout.
EQCHECK_TILE_RUN = $(realpath $(TILE_DIR))/eqcheck
EQCHECK_ENGINE_RUN = $(realpath $(ENGINE_DIR))/eqcheck
EQCHECK_CHANGED_RUN = $(realpath $(TILE_DIR))/eqcheck_changed

# Cell views of the check, every threshold at SS, and the macros of one level
# $(call eqcheck_libs,MACROS)
eqcheck_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
  $(foreach macro,$(1),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The engine reads the tile's timing view, as its synthesis does, so the tiles are library
# cells in the reference, the netlist and the synthesis stages alike and are compared at
# their pins. Given as a black box alone, the tile is unknown to the stages, which eqcheck
# then leaves unused.
EQCHECK_TILE_LIBS = $(call eqcheck_libs,$(TILE_MACROS))
EQCHECK_ENGINE_LIBS = $(call eqcheck_libs,$(ENGINE_MACROS)) $(TILE_LIB)

# Check one level's netlist against its RTL with scan held off
# The inputs go one folder below the run folder, because eqcheck refuses inputs in its own
# folder. The check passes on the expected exit alone, 0 unless given. RTL_FILES replaces the
# level's own sources.
# $(call check_equivalence,LEVEL,NETLIST,RUN_DIR,LIBS,BLACK_BOXES,EXPECTED_EXIT,JOB_OPTIONS,RTL_FILES)
define check_equivalence
	@case "$(3)" in /*/eqcheck*) ;; *) echo "eqcheck: $(1) has no real run folder ($(3))"; exit 1;; esac
	rm -rf $(3) && mkdir -p $(3)/in
	@echo "eqcheck: $(1) reference from the RTL, scan_out removed"
	gatesyn ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) \
	  --remove-port scan_out -o $(3)/in/reference.v --findings $(3)/in/reference.findings \
	  $(or $(8),$(shell python3 flow/rtl_files.py designs/$(1).json)) > $(3)/reference.log 2>&1 \
	  || { tail -20 $(3)/reference.log; exit 1; }
	python3 tools/eqcheck_job.py --design designs/$(1).json --run $(3) --netlist $(2) \
	  --hints $(BUILD)/$(1)/eqcheck_hints $(addprefix --lib ,$(4)) \
	  --remove-port scan_out --constant scan_en=0 --constant test_mode=0 \
	  --wall $(EQCHECK_WALL_S) --threads $(EQCHECK_THREADS) --memory $(EQCHECK_MEMORY_GB) $(7)
	@echo "eqcheck: $(1) running in $(3), at most $(EQCHECK_WALL_S) s"
	@cd $(3) && start=$$(date +%s) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; }; \
	  grep 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
	  echo "eqcheck: $(1) exit $$status after $$(( $$(date +%s) - start )) s, $(or $(6),0) expected"; \
	  test $$status -eq $(or $(6),0)
endef

.PHONY: equivalence-tile equivalence-engine test-equivalence test-equivalence-x

equivalence-tile: $(TILE_DIR)/synth.v $(EQCHECK_TILE_NETLIST)
	$(call check_equivalence,nlb_tile,$(EQCHECK_TILE_NETLIST),$(EQCHECK_TILE_RUN),$(EQCHECK_TILE_LIBS),,0)

equivalence-engine: $(ENGINE_DIR)/synth.v $(EQCHECK_ENGINE_NETLIST)
	$(call check_equivalence,nlb_engine,$(EQCHECK_ENGINE_NETLIST),$(EQCHECK_ENGINE_RUN),$(EQCHECK_ENGINE_LIBS),nlb_tile,0)

# Show that the check fails on a tile netlist whose up_valid buffer is turned into an inverter
# Exit 1 is required, a difference found. A gate changed in front of a register can end as no
# answer (exit 2), which the targets above refuse too but which shows nothing of the comparison.
test-equivalence: $(TILE_DIR)/synth.v $(EQCHECK_TILE_NETLIST)
	$(call check_equivalence,nlb_tile,$(EQCHECK_TILE_NETLIST),$(EQCHECK_CHANGED_RUN),$(EQCHECK_TILE_LIBS),,1, \
	  --change-gate up_valid=INVx4_ASAP7_75t_R)
	@echo "eqcheck: the changed gate is found"
	$(MAKE) test-equivalence-x

# Show that an x of the RTL which a state reaches is not passed
# A copy of the register file drives apb_ready to x during the APB reset, where the netlist
# drives 0. golden_x dont_care passes this copy (exit 0 in 9 s). Under free eqcheck gives no
# answer for a difference that rests on an x of the reference, so exit 2 with the reason
# golden-x is required, after about 8 minutes.
EQCHECK_OPEN_X_RUN = $(realpath $(ENGINE_DIR))/eqcheck_open_x
EQCHECK_OPEN_X_RTL = $(subst rtl/nlb_regs.sv,$(ENGINE_DIR)/open_x/nlb_regs.sv,$(ENGINE_RTL))

test-equivalence-x: $(ENGINE_DIR)/synth.v $(EQCHECK_ENGINE_NETLIST)
	@mkdir -p $(ENGINE_DIR)/open_x
	sed "s/assign apb_ready = ready_q & presetn;/assign apb_ready = presetn ? ready_q : 1'bx;/" rtl/nlb_regs.sv \
	  > $(ENGINE_DIR)/open_x/nlb_regs.sv
	grep -q "apb_ready = presetn ? ready_q : 1'bx;" $(ENGINE_DIR)/open_x/nlb_regs.sv
	$(call check_equivalence,nlb_engine,$(EQCHECK_ENGINE_NETLIST),$(EQCHECK_OPEN_X_RUN),$(EQCHECK_ENGINE_LIBS),nlb_tile,2,, \
	  $(EQCHECK_OPEN_X_RTL))
	python3 -c 'import json, sys; codes = [reason["code"] for reason in json.load(open(sys.argv[1]))["reasons"]]; \
	  print("eqcheck: reasons", *codes); sys.exit("golden-x" not in codes)' $(EQCHECK_OPEN_X_RUN)/report.json
	@echo "eqcheck: the x left open in the RTL is not passed"

# Equivalence of the netlists after the kit-update ECO
# The updated kit's views stand in for the installed ones, and the engine compares the ECO'd
# tile at its pins through the tile's new timing view.
EQCHECK_TILE_ECO_RUN = $(realpath $(TILE_ECO_DIR))/eqcheck
EQCHECK_ENGINE_ECO_RUN = $(realpath $(ENGINE_ECO_DIR))/eqcheck
eqcheck_kit_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
    $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
  $(foreach macro,$(1),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equivalence-tile-eco equivalence-engine-eco

equivalence-tile-eco: $(TILE_ECO_DIR)/final.v
	$(call check_equivalence,nlb_tile,$(TILE_ECO_DIR)/final.v,$(EQCHECK_TILE_ECO_RUN),$(call eqcheck_kit_libs,$(TILE_MACROS)),,0)

equivalence-engine-eco: $(ENGINE_ECO_DIR)/final.v $(TILE_ECO_VIEWS)
	$(call check_equivalence,nlb_engine,$(ENGINE_ECO_DIR)/final.v,$(EQCHECK_ENGINE_ECO_RUN),$(call eqcheck_kit_libs,$(ENGINE_MACROS)) $(TILE_ECO_DIR)/nlb_tile_ss.lib,nlb_tile,0)
