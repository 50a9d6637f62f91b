# Layout metrics, flat timing and multicast slack of the finished levels

METRICS_DIR ?= $(BUILD)/metrics
PENDING ?= signoff/pending

# Final views of each level, as PREFIX.def, PREFIX.odb and PREFIX.v
TILE_FINAL ?= $(TILE_DIR)/final
ENGINE_FINAL ?= $(ENGINE_DIR)/final

# Extracted parasitics of each level
# The kit has one set of extraction rules, so both corners read the same file.
TILE_PARASITICS ?= $(TILE_FINAL).spef
ENGINE_PARASITICS ?= $(ENGINE_FINAL).spef

# Tile views that the engine's measurements read
# After the ECO the engine reads the ECO'd tile's views. Both sets read the installed Liberty:
# the update only takes cells out of it, and the banned-cell check shows that none of those
# remains.
METRICS_ENGINE_ENV ?= $(ENGINE_ENV)

# Clocks of the flat timing and the multicast slack
# A layout without a clock tree can be timed with ideal clocks, which leaves the port skew
# unmeasured and failed.
METRICS_CLOCKS ?= propagated

.PHONY: check-metrics-tile check-metrics-engine flat-timing multicast-slack test-check-metrics check-router \
  test-check-router

# Run the floorplan check on a final layout, judged with the metrics
# $(call final_floorplan,LEVEL_ENV,FINAL,LOG)
final_floorplan = $(1) DEF=$(2).def ROUTED=1 $(call layout_script,flow/check_floorplan.tcl) > $(3) 2>&1 \
  || echo "metrics: the floorplan check found misses, judged below"

# Measure one level at one corner
# $(call metrics_session,LEVEL_ENV,FINAL,PARASITICS,CORNER,REPORT)
metrics_session = $(1) CORNER=$(4) LAYOUT=$(2).odb PARASITICS=$(3) REPORT=$(5) \
  $(call layout_script,flow/check_metrics.tcl) > $(5:.rpt=.log) 2>&1 || { tail -20 $(5:.rpt=.log); exit 1; }

check-metrics-tile:
	@mkdir -p $(METRICS_DIR)
	$(call final_floorplan,$(TILE_ENV),$(TILE_FINAL),$(METRICS_DIR)/nlb_tile_floorplan.log)
	$(call metrics_session,$(TILE_ENV),$(TILE_FINAL),$(TILE_PARASITICS),SS,$(METRICS_DIR)/nlb_tile_ss.rpt)
	$(call metrics_session,$(TILE_ENV),$(TILE_FINAL),$(TILE_PARASITICS),FF,$(METRICS_DIR)/nlb_tile_ff.rpt)
	python3 flow/metrics.py check nlb_tile --floorplan $(METRICS_DIR)/nlb_tile_floorplan.log \
	  --report $(METRICS_DIR)/nlb_tile_ss.rpt --report $(METRICS_DIR)/nlb_tile_ff.rpt --pending $(PENDING)

# The engine's band stages are held to the tile's port registers, so the tile is measured too.
check-metrics-engine:
	@mkdir -p $(METRICS_DIR)
	$(call metrics_session,$(TILE_ENV),$(TILE_FINAL),$(TILE_PARASITICS),SS,$(METRICS_DIR)/nlb_tile_ss.rpt)
	$(call metrics_session,$(TILE_ENV),$(TILE_FINAL),$(TILE_PARASITICS),FF,$(METRICS_DIR)/nlb_tile_ff.rpt)
	$(call final_floorplan,$(METRICS_ENGINE_ENV),$(ENGINE_FINAL),$(METRICS_DIR)/nlb_engine_floorplan.log)
	$(call metrics_session,$(METRICS_ENGINE_ENV),$(ENGINE_FINAL),$(ENGINE_PARASITICS),SS,$(METRICS_DIR)/nlb_engine_ss.rpt)
	$(call metrics_session,$(METRICS_ENGINE_ENV),$(ENGINE_FINAL),$(ENGINE_PARASITICS),FF,$(METRICS_DIR)/nlb_engine_ff.rpt)
	python3 flow/metrics.py check nlb_engine --floorplan $(METRICS_DIR)/nlb_engine_floorplan.log \
	  --report $(METRICS_DIR)/nlb_engine_ss.rpt --report $(METRICS_DIR)/nlb_engine_ff.rpt \
	  --tile-report $(METRICS_DIR)/nlb_tile_ss.rpt --tile-report $(METRICS_DIR)/nlb_tile_ff.rpt --pending $(PENDING)

# Flat timing of the engine with the tiles' netlists, one session for each mode and corner
FLAT_ENV = LEVEL=nlb_engine BUILD_DIR=$(ENGINE_DIR) MACROS="$(sort $(ENGINE_MACROS) $(TILE_MACROS))" BLOCKS="" \
  ENGINE_NETLIST=$(ENGINE_FINAL).v TILE_NETLIST=$(TILE_FINAL).v CLOCKS=$(METRICS_CLOCKS)

# $(call flat_session,MODE,CORNER,corner)
flat_session = $(FLAT_ENV) SIGNOFF_MODE=$(1) CORNER=$(2) ENGINE_SPEF=$(ENGINE_PARASITICS) \
  TILE_SPEF=$(TILE_PARASITICS) REPORT=$(METRICS_DIR)/flat_$(1)_$(3).rpt \
  $(call layout_script,flow/flat_timing.tcl) > $(METRICS_DIR)/flat_$(1)_$(3).log 2>&1 \
  || { tail -20 $(METRICS_DIR)/flat_$(1)_$(3).log; exit 1; }

flat-timing:
	@mkdir -p $(METRICS_DIR)
	$(call flat_session,func,SS,ss)
	$(call flat_session,func,FF,ff)
	$(call flat_session,shift,SS,ss)
	$(call flat_session,shift,FF,ff)
	python3 flow/metrics.py flat --report $(METRICS_DIR)/flat_func_ss.rpt --report $(METRICS_DIR)/flat_func_ff.rpt \
	  --report $(METRICS_DIR)/flat_shift_ss.rpt --report $(METRICS_DIR)/flat_shift_ff.rpt --pending $(PENDING)

# Slack of the downlink stage under each tile, as a table for the run records
# $(call multicast_session,CORNER,corner)
multicast_session = $(METRICS_ENGINE_ENV) CORNER=$(1) CLOCKS=$(METRICS_CLOCKS) LAYOUT=$(ENGINE_FINAL).odb \
  PARASITICS=$(ENGINE_PARASITICS) REPORT=$(METRICS_DIR)/multicast_$(2).rpt \
  $(call layout_script,flow/multicast_slack.tcl) > $(METRICS_DIR)/multicast_$(2).log 2>&1 \
  || { tail -20 $(METRICS_DIR)/multicast_$(2).log; exit 1; }

multicast-slack:
	@mkdir -p $(METRICS_DIR)
	$(call multicast_session,SS,ss)
	$(call multicast_session,FF,ff)
	python3 flow/metrics.py multicast --report $(METRICS_DIR)/multicast_ss.rpt --report $(METRICS_DIR)/multicast_ff.rpt \
	  --table $(METRICS_DIR)/multicast_slack.rst --pending $(PENDING)

# Show that the metrics fail on a tile whose cells are mostly SLVT
# Every RVT cell of the final tile is swapped for its SLVT twin in a copy of the DEF.
test-check-metrics:
	@mkdir -p $(METRICS_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(TILE_FINAL).def > $(METRICS_DIR)/slvt_heavy.def
	$(TILE_ENV) CORNER=SS LAYOUT=$(METRICS_DIR)/slvt_heavy.def PARASITICS=placement \
	  REPORT=$(METRICS_DIR)/slvt_heavy.rpt $(call layout_script,flow/check_metrics.tcl) \
	  > $(METRICS_DIR)/slvt_heavy_session.log 2>&1 || { tail -20 $(METRICS_DIR)/slvt_heavy_session.log; exit 1; }
	! python3 flow/metrics.py check nlb_tile --report $(METRICS_DIR)/slvt_heavy.rpt > $(METRICS_DIR)/slvt_heavy.log
	grep 'FAIL nlb_tile_slvt_share  SLVT' $(METRICS_DIR)/slvt_heavy.log
	@echo "check-metrics: the SLVT-heavy tile is refused"

# Violations and wiring faults left by the detailed router at each level
check-router: $(TILE_DIR)/droute.odb $(ENGINE_DIR)/droute.odb
	python3 flow/metrics.py router --level nlb_tile $(TILE_DIR)/droute.log $(TILE_DIR)/droute_drc.rpt \
	  --level nlb_engine $(ENGINE_DIR)/droute.log $(ENGINE_DIR)/droute_drc.rpt --pending $(PENDING)

# Show that the router check fails on a report with one short
test-check-router: $(TILE_DIR)/droute.odb
	@mkdir -p $(METRICS_DIR)
	printf 'violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M3\n' \
	  > $(METRICS_DIR)/one_short.rpt
	! python3 flow/metrics.py router --level nlb_tile $(TILE_DIR)/droute.log $(METRICS_DIR)/one_short.rpt \
	  > $(METRICS_DIR)/one_short.log
	grep 'FAIL nlb_tile_router_drc  1 violations' $(METRICS_DIR)/one_short.log
	@echo "check-router: the short is refused"

# Trace the engine's clock tree to the tiles' clock pins and the band stages, at SS with the
# routed parasitics (flow/trace_clock_tree.tcl). Not part of CI.
.PHONY: trace-clock-tree
trace-clock-tree: $(ENGINE_FINAL).odb $(ENGINE_PARASITICS) $(TILE_VIEWS)
	@mkdir -p $(METRICS_DIR)
	$(METRICS_ENGINE_ENV) CORNER=SS LAYOUT=$(ENGINE_FINAL).odb PARASITICS=$(ENGINE_PARASITICS) \
	  $(call lay_out,flow/trace_clock_tree.tcl,$(METRICS_DIR)/clock_tree.log)
	grep -E '^(level|sink|  )' $(METRICS_DIR)/clock_tree.log

# Trace the difference between the project's slack and sign-off's at the engine
# The engine's worst setup path and a named path of the reduction adders are timed on the same
# database twice, with the project's parasitics and with sign-off's, and the two extractions are
# compared net by net. OpenROAD's extraction of the routed DEF, with the same extraction rules,
# is compared with sign-off's as well. Before the ECO, sign-off's parasitics come from its
# layout checks (make layout-checks-engine); with CHECK_LAYOUTS=eco, from the whole sign-off run
# of the ECO configuration (make signoff), and the rules are the updated kit's. Not part of CI.
TRACE_DIR ?= $(BUILD)/trace
TRACE_SIGNOFF_SPEF ?= $(BUILD)/ci/nlb_engine.layout/parasitics/SS.spef
TRACE_SIGNOFF_RUN ?= make layout-checks-engine
TRACE_TILE ?= $(TILE_DIR)/nlb_tile
TRACE_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
TRACE_INPUTS ?= $(ENGINE_DIR)/final.def $(TILE_VIEWS)
TRACE_PATH = TRACE_FROM='u_reduce.g_lane[3].u_add_high.s1b_subtract$$_DFF_P_/CLK' \
  TRACE_TO='u_reduce.g_lane[3].u_add_high.s2_total[26]$$_DFF_P_/D'
.PHONY: trace-parasitics
trace-parasitics: $(TRACE_INPUTS)
	@test -s $(TRACE_SIGNOFF_SPEF) || { echo "trace: $(TRACE_SIGNOFF_SPEF) is missing, run $(TRACE_SIGNOFF_RUN)"; exit 1; }
	@mkdir -p $(TRACE_DIR)
	$(METRICS_ENGINE_ENV) CORNER=SS LAYOUT=$(ENGINE_FINAL).odb PARASITICS=$(ENGINE_PARASITICS) $(TRACE_PATH) \
	  $(call lay_out,flow/trace_path.tcl,$(TRACE_DIR)/project.log)
	$(METRICS_ENGINE_ENV) CORNER=SS LAYOUT=$(ENGINE_FINAL).odb PARASITICS=$(TRACE_SIGNOFF_SPEF) $(TRACE_PATH) \
	  $(call lay_out,flow/trace_path.tcl,$(TRACE_DIR)/signoff.log)
	MACROS="$(ENGINE_MACROS)" BLOCKS=$(TRACE_TILE) DEF=$(ENGINE_FINAL).def RULES=$(TRACE_RULES) \
	  SPEF_OUT=$(TRACE_DIR)/openroad.spef PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/trace_extract.tcl \
	  > $(TRACE_DIR)/openroad.log 2>&1 || { tail -20 $(TRACE_DIR)/openroad.log; exit 1; }
	grep -h '^trace: .* slack' $(TRACE_DIR)/project.log $(TRACE_DIR)/signoff.log
	python3 flow/spef_compare.py $(ENGINE_PARASITICS) $(TRACE_SIGNOFF_SPEF) --label "project, sign-off"
	python3 flow/spef_compare.py $(TRACE_DIR)/openroad.spef $(TRACE_SIGNOFF_SPEF) --label "OpenROAD from the DEF, sign-off"
