# Aoudad-NLB build

include tools/tools.mk
include tools/lint.mk

BUILD := build
TILE_DIR := $(BUILD)/nlb_tile
ENGINE_DIR := $(BUILD)/nlb_engine

TILE_RTL ?= $(shell python3 flow/rtl_files.py designs/nlb_tile.json)
ENGINE_RTL ?= $(shell python3 flow/rtl_files.py designs/nlb_engine.json)

TILE_MACROS := fakeram_256x128 fakeram_256x64
ENGINE_MACROS := fakeram7_256x256 fakeram_256x128
TILE_LEF := $(TILE_DIR)/nlb_tile.lef
TILE_LIB := $(TILE_DIR)/nlb_tile_ss.lib
TILE_VIEWS := $(TILE_LEF) $(TILE_LIB) $(TILE_DIR)/nlb_tile_tt.lib $(TILE_DIR)/nlb_tile_ff.lib

# Layout settings of each level
# Signals route from M2 up, since M1 holds the cells' own pins and rails. Setup and hold are
# repaired at SS and FF together from the clock tree on; margins are in ps.
LAYOUT_CORNERS := SS FF
STAGE_ENV := CORNERS="$(LAYOUT_CORNERS)" CTS_MAX_SKEW=30 CTS_MAX_SLEW=50 SETUP_MARGIN=10 HOLD_MARGIN=10 \
  GROUTE_ADJUSTMENT=0.25 ROUTED_SETUP_MARGIN=5 ROUTED_HOLD_MARGIN=5
# The engine's input paths from in_data end a few ps over the hold bound after routing, so its
# hold repair keeps a wider margin, which also covers the kit update's heavier wires.
ENGINE_MARGINS := HOLD_MARGIN=15 ROUTED_HOLD_MARGIN=12
TILE_ENV := LEVEL=nlb_tile BUILD_DIR=$(TILE_DIR) MACROS="$(TILE_MACROS)" BLOCKS="" \
  SIGNAL_LAYERS=M2-M6 PLACE_DENSITY=0.65
ENGINE_ENV := LEVEL=nlb_engine BUILD_DIR=$(ENGINE_DIR) MACROS="$(ENGINE_MACROS)" \
  BLOCKS=$(TILE_DIR)/nlb_tile SIGNAL_LAYERS=M2-M7 PLACE_DENSITY=0.65

# Cell layouts for the GDS
# The fakeram SRAMs have no layout in the kit.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_PYTHON ?= python3
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# A stage that fails leaves no output behind, so that the next run repeats it.
.DELETE_ON_ERROR:

.PHONY: synth-tile synth-engine place-tile place-engine route-tile route-engine early-tile early-engine \
  record-images bump-sources test-bump-sources pin-order check-floorplan test-check-floorplan check-ready-reset test-check-ready-reset test-model function-tile \
  function-engine bench-start-cut bench-handover four-state-tile four-state-engine bench-short-reset ci ci-function ci-layout ci-layout-signoff ci-layout-own layout-checks-tile \
  layout-checks-engine signoff project-checks views prove-survivors lint test-lint FORCE

synth-tile: $(TILE_DIR)/synth.v
synth-engine: $(ENGINE_DIR)/synth.v
place-tile: $(TILE_DIR)/place_detail.odb
place-engine: $(ENGINE_DIR)/place_detail.odb
route-tile: $(TILE_DIR)/final.gds $(TILE_VIEWS)
route-engine: $(ENGINE_DIR)/final.gds

# Synthesis of the tile aims this far inside the period, for the wire delay that its estimate
# misses on arithmetic paths
TILE_SYNTH_MARGIN := 100

# Each stage has a stamp of its inputs' content, which changes only when they do, so a stage
# reruns when what it reads has changed and never for a date alone.
STAMP = @python3 flow/stamp.py $@

# Synthesis
$(TILE_DIR)/synth.stamp: FORCE
	$(STAMP) $(TILE_RTL) constraints/nlb_tile.sdc tools/synth.tcl TILE_SYNTH_MARGIN=$(TILE_SYNTH_MARGIN)
$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	$(call synthesize,nlb_tile,$(TILE_DIR),$(TILE_RTL),constraints/nlb_tile.sdc,$(TILE_MACROS),,,$(TILE_SYNTH_MARGIN))

# The engine takes the placed tile's timing view for its four tiles.
$(ENGINE_DIR)/synth.stamp: $(TILE_LIB) FORCE
	$(STAMP) $(ENGINE_RTL) $(TILE_LIB) constraints/nlb_engine.sdc tools/synth.tcl
$(ENGINE_DIR)/synth.v: $(ENGINE_DIR)/synth.stamp
	$(call synthesize,nlb_engine,$(ENGINE_DIR),$(ENGINE_RTL),constraints/nlb_engine.sdc,$(ENGINE_MACROS),nlb_tile,$(TILE_LIB))

# Layout stages of one level
# $(call layout_stages,LEVEL,DIR,ENV,EXTRA_INPUTS,BLOCK_GDS,MACROS,BLOCK_LEF,STAGE_SETTINGS)
# STAGE_SETTINGS override the shared settings of the stages from the clock tree on.
define layout_stages
$(2)/floorplan.stamp: $(2)/synth.v $(4) FORCE
	$$(STAMP) $(2)/synth.v $(4) constraints/$(1).sdc flow/load.tcl flow/floorplan.tcl \
	  flow/$(1)_outline.tcl flow/$(1)_pins.tcl flow/$(1)_grid.tcl flow/scan_swap.tcl \
	  flow/netlist_walk.tcl $(3)
$(2)/floorplan.odb: $(2)/floorplan.stamp
	$(3) $$(call lay_out,flow/floorplan.tcl,$(2)/floorplan.log)

$(2)/place_global.stamp: $(2)/floorplan.odb FORCE
	$$(STAMP) $(2)/floorplan.odb constraints/$(1).sdc flow/load.tcl flow/place.tcl \
	  flow/scan_stitch.tcl flow/netlist_walk.tcl $(3)
$(2)/place_global.odb: $(2)/place_global.stamp
	$(3) $$(call lay_out,flow/place.tcl,$(2)/place_global.log)

$(2)/place_detail.stamp: $(2)/place_global.odb FORCE
	$$(STAMP) $(2)/place_global.odb constraints/$(1).sdc flow/load.tcl flow/detail.tcl $(3)
$(2)/place_detail.odb: $(2)/place_detail.stamp
	$(3) $$(call lay_out,flow/detail.tcl,$(2)/place_detail.log)

$(2)/cts.stamp: $(2)/place_detail.odb FORCE
	$$(STAMP) $(2)/place_detail.odb $(4) constraints/$(1).sdc flow/load.tcl flow/cts.tcl flow/scan_restitch.tcl flow/netlist_walk.tcl $(3) $(STAGE_ENV) $(8)
$(2)/cts.odb: $(2)/cts.stamp
	$(3) $(STAGE_ENV) $(8) $$(call lay_out,flow/cts.tcl,$(2)/cts.log)

$(2)/groute.stamp: $(2)/cts.odb FORCE
	$$(STAMP) $(2)/cts.odb $(4) constraints/$(1).sdc flow/load.tcl flow/groute.tcl $(3) $(STAGE_ENV) $(8)
$(2)/groute.odb: $(2)/groute.stamp
	$(3) $(STAGE_ENV) $(8) $$(call lay_out,flow/groute.tcl,$(2)/groute.log)

$(2)/droute.stamp: $(2)/groute.odb FORCE
	$$(STAMP) $(2)/groute.odb $(4) constraints/$(1).sdc flow/load.tcl flow/droute.tcl $(3) $(STAGE_ENV) $(8)
$(2)/droute.odb: $(2)/droute.stamp
	$(3) $(STAGE_ENV) $(8) $$(call lay_out,flow/droute.tcl,$(2)/droute.log)

$(2)/final.stamp: $(2)/droute.odb FORCE
	$$(STAMP) $(2)/droute.odb $(4) constraints/$(1).sdc flow/load.tcl flow/final.tcl $(3) $(STAGE_ENV) $(8)
$(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef &: $(2)/final.stamp
	$(3) $(STAGE_ENV) $(8) $$(call lay_out,flow/final.tcl,$(2)/final.log)

$(2)/final.gds: $(2)/final.def $(5) flow/gds_merge.py
	$$(KLAYOUT_PYTHON) flow/gds_merge.py --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt --def $(2)/final.def \
	  $$(foreach lef,$$(CELL_LEF) $$(foreach macro,$$(filter-out $(1),$(6)),$$(PLATFORM_DIR)/lef/$$(macro).lef) $(7),--lef $$(lef)) \
	  $$(foreach gds,$$(CELL_GDS) $(5),--gds $$(gds)) --allow-empty 'fakeram.*' --top $(1) --out $$@ \
	  > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }

endef

$(eval $(call layout_stages,nlb_tile,$(TILE_DIR),$(TILE_ENV),,,$(TILE_MACROS),))
$(eval $(call layout_stages,nlb_engine,$(ENGINE_DIR),$(ENGINE_ENV),$(TILE_VIEWS),$(TILE_DIR)/final.gds,$(ENGINE_MACROS),$(TILE_LEF),$(ENGINE_MARGINS)))

# Tile views for the engine, from the routed tile
$(TILE_DIR)/abstract.stamp: $(TILE_DIR)/final.odb FORCE
	$(STAMP) $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef constraints/nlb_tile.sdc flow/load.tcl flow/abstract.tcl
$(TILE_VIEWS) &: $(TILE_DIR)/abstract.stamp
	$(TILE_ENV) CORNER=SS $(call lay_out,flow/abstract.tcl,$(TILE_DIR)/abstract_ss.log)
	$(TILE_ENV) CORNER=TT $(call lay_out,flow/abstract.tcl,$(TILE_DIR)/abstract_tt.log)
	$(TILE_ENV) CORNER=FF $(call lay_out,flow/abstract.tcl,$(TILE_DIR)/abstract_ff.log)

# Engine pin order
pin-order:
	python3 flow/engine_pins.py > flow/engine_pins_south.txt

# Early sign-off on the placed layouts
SIGNOFF_JOBS ?= 8
EARLY_OUT ?=
early-tile: $(TILE_DIR)/place_detail.odb
	signoff run signoff/nlb_tile.toml --early $(TILE_DIR)/place_detail.def -j $(SIGNOFF_JOBS) \
	  $(if $(EARLY_OUT),--out $(EARLY_OUT)/nlb_tile)
early-engine: $(ENGINE_DIR)/place_detail.odb
	signoff run signoff/nlb_engine.toml --early $(ENGINE_DIR)/place_detail.def -j $(SIGNOFF_JOBS) \
	  $(if $(EARLY_OUT),--out $(EARLY_OUT)/nlb_engine)

# Floorplan and scan targets
check-floorplan: $(TILE_DIR)/place_detail.odb $(ENGINE_DIR)/final.def
	python3 flow/engine_pins.py | cmp - flow/engine_pins_south.txt
	python3 flow/bump_sources.py $(ENGINE_DIR)/final.def | cmp - signoff/nlb_engine.bumps.toml
	$(TILE_ENV) DEF=$(TILE_DIR)/place_detail.def $(call layout_script,flow/check_floorplan.tcl)
	$(ENGINE_ENV) DEF=$(ENGINE_DIR)/place_detail.def $(call layout_script,flow/check_floorplan.tcl)

# Show that the check fails on a tile whose pin has moved to the wrong edge
test-check-floorplan: $(TILE_DIR)/place_detail.odb $(TILE_DIR)/final.def
	python3 flow/move_pin.py $(TILE_DIR)/place_detail.def 'dn_data[0]' > $(TILE_DIR)/moved_pin.def
	! $(TILE_ENV) DEF=$(TILE_DIR)/moved_pin.def $(call layout_script,flow/check_floorplan.tcl) \
	  > $(TILE_DIR)/moved_pin.log 2>&1
	grep 'FAIL: pin dn_data\[0\] is on the north edge' $(TILE_DIR)/moved_pin.log
	@echo "check-floorplan: the moved pin is refused"
	python3 flow/grow_outline.py $(TILE_DIR)/final.def 12 > $(TILE_DIR)/grown_outline.def
	! $(TILE_ENV) DEF=$(TILE_DIR)/grown_outline.def ROUTED=1 $(call layout_script,flow/check_floorplan.tcl) \
	  > $(TILE_DIR)/grown_outline.log 2>&1
	grep 'FAIL: utilization .* of the routed tile lies in 62.5% up to 63.5%' $(TILE_DIR)/grown_outline.log
	@echo "check-floorplan: the routed tile with an outline 12 um taller is refused"

# Lint of the whole RTL of both levels
# The linter refuses selects wider than what they select from, and the synthesis reader refuses
# a read by index that can pass the end of its array.
LINT_DIR := $(BUILD)/lint
LINT_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv \
  tb/models/fakeram_256x64.sv

lint:
	@mkdir -p $(LINT_DIR)
	python3 flow/lint.py --top nlb_tile $(TILE_RTL) $(LINT_MODELS)
	python3 flow/lint.py --top nlb_engine $(ENGINE_RTL) $(LINT_MODELS)
	$(call array_reads,nlb_tile,$(TILE_RTL) $(LINT_MODELS),$(LINT_DIR)/nlb_tile_reads.log)
	$(call array_reads,nlb_engine,$(ENGINE_RTL) $(LINT_MODELS),$(LINT_DIR)/nlb_engine_reads.log)

# Both lints must refuse the softmax with its old read of the held scores by position
LINT_BAD_RTL = $(subst rtl/tile_softmax.sv,$(LINT_DIR)/bad/tile_softmax.sv,$(TILE_RTL))
test-lint:
	@mkdir -p $(LINT_DIR)/bad
	sed 's/held_busy && held_valid_now;/held_busy \&\& held_valid[held_position];/' rtl/tile_softmax.sv \
	  > $(LINT_DIR)/bad/tile_softmax.sv
	grep -q 'held_valid\[held_position\]' $(LINT_DIR)/bad/tile_softmax.sv
	! python3 flow/lint.py --top nlb_tile $(LINT_BAD_RTL) $(LINT_MODELS) > $(LINT_DIR)/bad_lint.log 2>&1
	grep 'WIDTHTRUNC' $(LINT_DIR)/bad_lint.log
	! ( $(call array_reads,nlb_tile,$(LINT_BAD_RTL) $(LINT_MODELS),$(LINT_DIR)/bad_reads.log) )
	grep 'SV-276' $(LINT_DIR)/bad_reads.log
	@echo "test-lint: both lints refuse the read past the end"

# Committed layout pictures of the routed levels, the tile also small for the README
record-images: $(TILE_DIR)/final.def $(ENGINE_DIR)/final.def
	@mkdir -p runs/images
	$(TILE_ENV) STAGE=final IMAGE=runs/images/nlb_tile_routed.png IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/image.tcl > $(TILE_DIR)/image.log 2>&1
	$(TILE_ENV) STAGE=final IMAGE=runs/images/nlb_tile_small.png IMAGE_WIDTH=360 QT_QPA_PLATFORM=offscreen \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/image.tcl > $(TILE_DIR)/image_small.log 2>&1
	$(ENGINE_ENV) STAGE=final IMAGE=runs/images/nlb_engine_routed.png QT_QPA_PLATFORM=offscreen \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/image.tcl > $(ENGINE_DIR)/image.log 2>&1

# Engine supply bumps for the drop analysis, from the routed engine
bump-sources: $(ENGINE_DIR)/final.def
	python3 flow/bump_sources.py $(ENGINE_DIR)/final.def > signoff/nlb_engine.bumps.toml

# Show that the generator refuses pads that overlap
# Pads of 26 um are wider than the 25 um between a VDD row and the VSS row above it.
BUMP_TEST_DIR := $(BUILD)/bump_sources
test-bump-sources: $(ENGINE_DIR)/final.def
	@mkdir -p $(BUMP_TEST_DIR)
	! python3 flow/bump_sources.py --pad-side 26 $(ENGINE_DIR)/final.def > $(BUMP_TEST_DIR)/wide_pads.toml \
	  2> $(BUMP_TEST_DIR)/wide_pads.log
	grep -m 1 'FAIL: VDD pad at .* overlaps VSS pad' $(BUMP_TEST_DIR)/wide_pads.log
	@echo "test-bump-sources: overlapping pads are refused"

# Ready outputs leave registers of their own domain, with no path from a raw reset
check-ready-reset: $(ENGINE_DIR)/place_detail.odb
	$(ENGINE_ENV) DEF=$(ENGINE_DIR)/place_detail.def $(call layout_script,flow/check_ready_reset.tcl)

# Show that the check fails on an engine whose domain resets skip the retiming flip-flop
BAD_READY_DIR := $(BUILD)/bad_ready
test-check-ready-reset: $(TILE_LIB)
	rm -rf $(BAD_READY_DIR) && mkdir -p $(BAD_READY_DIR)/rtl
	cp rtl/*.sv $(BAD_READY_DIR)/rtl/
	sed -i 's/^    rst_n_sync <= release_level;/    rst_n_sync <= 1'"'"'b1;/; s/^  always_ff @(posedge clk) begin$$/  always_comb begin/' $(BAD_READY_DIR)/rtl/nlb_reset_sync.sv
	sed -i 's/^    rst_n_sync <= 1'"'"'b1;/    rst_n_sync = release_level;/' $(BAD_READY_DIR)/rtl/nlb_reset_sync.sv
	grep -q 'rst_n_sync = release_level' $(BAD_READY_DIR)/rtl/nlb_reset_sync.sv
	$(call synthesize,nlb_engine,$(BAD_READY_DIR),$(subst rtl/,$(BAD_READY_DIR)/rtl/,$(ENGINE_RTL)),constraints/nlb_engine.sdc,$(ENGINE_MACROS),nlb_tile,$(TILE_LIB))
	! $(ENGINE_ENV) NETLIST=$(BAD_READY_DIR)/synth.v $(call layout_script,flow/check_ready_reset.tcl) \
	  > $(BAD_READY_DIR)/check.log 2>&1
	grep 'FAIL: a timing path runs from rst_n to in_ready' $(BAD_READY_DIR)/check.log
	@echo "check-ready-reset: the asynchronous ready is refused"

# Reference model and its cases
test-model:
	python3 -m pytest -q -p no:cacheprovider tests

# Sign-off of the RTL and benches of each level
FUNCTION_CHECKS ?= lock,design,bench,mutants
function-tile:
	signoff run signoff/nlb_tile.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/nlb_tile.function
function-engine:
	signoff run signoff/nlb_engine.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/nlb_engine.function

# A START cut by presetn, over core and APB clock periods, stops of either clock and reset phases
START_CUT_DIR := $(BUILD)/bench_start_cut
bench-start-cut:
	@mkdir -p $(START_CUT_DIR)
	python3 flow/bench_runs.py designs/nlb_engine.json files > $(START_CUT_DIR)/files.f
	$(call simulate,$(START_CUT_DIR)/files.f,nlb_engine_tb,+test=start_cut,$(START_CUT_DIR)/start_cut.log)
	@grep 'cut START:' $(START_CUT_DIR)/start_cut.log

# Key-block handover in the four-state simulator, at two and eight columns
# A phase is 32 ceil(64 / C) cycles. The tile runs deliver the next OP_BLOCK at every cycle from
# half a phase to two and a half phases after the K credit of the block before. The engine runs
# pause the sender before the first K or V beat of a key block for lengths around the phase in
# which the tile takes that block, and offer the stream at about the share of cycles that the
# array consumes. In an attend job of NK key blocks, the first K beat of key block k of query
# block q is input beat (96 + 512 NK) q + 96 + 512 k, and its first V beat comes 256 later.
HANDOVER_DIR := $(BUILD)/bench_handover
HANDOVER_PERIOD := +period_ns=0.952
handover_tile = $(call simulate_with,$(HANDOVER_DIR)/tile.f,nlb_tile_tb nlb_tile_columns,$(1) $(HANDOVER_PERIOD),\
  $(HANDOVER_DIR)/$(2).log,COLUMNS=$(3))
handover_engine = $(call simulate_with,$(HANDOVER_DIR)/engine.f,nlb_engine_tb nlb_engine_columns,$(1) $(HANDOVER_PERIOD),\
  $(HANDOVER_DIR)/$(2).log,COLUMNS=$(3))

bench-handover:
	@mkdir -p $(HANDOVER_DIR)
	( python3 flow/bench_runs.py designs/nlb_tile.json files; echo tb/nlb_tile_columns.sv ) > $(HANDOVER_DIR)/tile.f
	( python3 flow/bench_runs.py designs/nlb_engine.json files; echo tb/nlb_engine_columns.sv ) > $(HANDOVER_DIR)/engine.f
	@echo "bench-handover: tile, OP_BLOCK at every offset"
	$(call handover_tile,+test=handover +offset_first=512 +offset_last=2560,tile_offsets_2,2)
	$(call handover_tile,+test=handover +offset_first=128 +offset_last=640,tile_offsets_8,8)
	@echo "bench-handover: engine, sender pauses at two columns"
	$(call handover_engine,+test=sender_pause +pause_beat=1888 +pause_cycles=16800 +pause_last=18000 +pause_step=50,pause_v3_2,2)
	@echo "bench-handover: engine, sender pauses at eight columns"
	$(call handover_engine,+test=sender_pause +pause_beat=864 +pause_cycles=3300 +pause_last=3700 +pause_step=20,pause_v1_8,8)
	$(call handover_engine,+test=sender_pause +pause_beat=1376 +pause_cycles=3700 +pause_last=4100 +pause_step=20,pause_v2_8,8)
	$(call handover_engine,+test=sender_pause +pause_beat=1888 +pause_cycles=3700 +pause_last=4160 +pause_step=20,pause_v3_8,8)
	$(call handover_engine,+test=sender_pause +pause_beat=2144 +pause_cycles=6800 +pause_last=7200 +pause_step=20,pause_k4_8,8)
	$(call handover_engine,+test=sender_pause_two +pause_beat=608 +pause_cycles=3300 +pause_last=3700 +pause_step=50,pause_two_q0_k1_8,8)
	$(call handover_engine,+test=sender_pause_two +pause_beat=864 +pause_cycles=3300 +pause_last=3700 +pause_step=50,pause_two_q0_v1_8,8)
	$(call handover_engine,+test=sender_pause_two +pause_beat=1728 +pause_cycles=3300 +pause_last=3700 +pause_step=50,pause_two_q1_k1_8,8)
	$(call handover_engine,+test=sender_pause_two +pause_beat=1984 +pause_cycles=3300 +pause_last=3700 +pause_step=50,pause_two_q1_v1_8,8)
	@echo "bench-handover: engine, slow sender"
	$(call handover_engine,+test=slow_sender +rate=300 +seed=1,slow_300_2,2)
	$(call handover_engine,+test=slow_sender +rate=315 +seed=2,slow_315_2,2)
	$(call handover_engine,+test=slow_sender +rate=330 +seed=3,slow_330_2,2)
	$(call handover_engine,+test=slow_sender +rate=1200 +seed=4,slow_1200_8,8)
	$(call handover_engine,+test=slow_sender +rate=1300 +seed=5,slow_1300_8,8)
	$(call handover_engine,+test=slow_sender +rate=1350 +seed=8,slow_1350_8,8)
	@echo "bench-handover: every run passed"

# Every bench run of a level in the four-state simulator
# $(call four_state_bench,LEVEL)
define four_state_bench
	@mkdir -p $(BUILD)/four_state/$(1)
	python3 flow/bench_runs.py designs/$(1).json files > $(BUILD)/four_state/$(1)/files.f
	@python3 flow/bench_runs.py designs/$(1).json runs | while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/+period_ns=.*//; s/^+//; s/[+ =]/_/g; s/_*$$//'); \
	  echo "bench: four-state run $$plusargs"; \
	  $(call simulate,$(BUILD)/four_state/$(1)/files.f,$$(python3 flow/bench_runs.py designs/$(1).json top),$$plusargs,$(BUILD)/four_state/$(1)/$$name.log) || exit 1; \
	done
endef

four-state-tile:
	$(call four_state_bench,nlb_tile)
four-state-engine:
	$(call four_state_bench,nlb_engine)

# Short core resets in mid-job at two and eight columns, each followed by a rerun of the job
# The offsets from START cover the cycles in which a reset of one to three edges meets a
# row-max exchange of the attend job, every 512 cycles at eight columns.
SHORT_RESET_DIR := $(BUILD)/bench_short_reset
SHORT_RESET_FILES := $(SHORT_RESET_DIR)/files.f
bench-short-reset:
	@mkdir -p $(SHORT_RESET_DIR)
	python3 flow/bench_runs.py designs/nlb_engine.json files > $(SHORT_RESET_FILES)
	echo tb/nlb_engine_columns.sv >> $(SHORT_RESET_FILES)
	@echo "bench: short core resets at 2 columns"
	$(call simulate_with,$(SHORT_RESET_FILES),nlb_engine_tb nlb_engine_columns,+test=short_reset +reset_first=3124 +reset_last=3143,$(SHORT_RESET_DIR)/columns_2.log,COLUMNS=2)
	@echo "bench: short core resets at 8 columns, first exchange"
	$(call simulate_with,$(SHORT_RESET_FILES),nlb_engine_tb nlb_engine_columns,+test=short_reset +reset_first=1339 +reset_last=1358,$(SHORT_RESET_DIR)/columns_8_first.log,COLUMNS=8)
	@echo "bench: short core resets at 8 columns, later exchanges"
	$(call simulate_with,$(SHORT_RESET_FILES),nlb_engine_tb nlb_engine_columns,+test=short_reset +reset_first=1624 +reset_last=1643 +reset_every=512 +reset_windows=7,$(SHORT_RESET_DIR)/columns_8_later.log,COLUMNS=8)
	@echo "bench-short-reset: every run passed"

# Layout checks of sign-off on the routed levels
# Constraints, exceptions, macros, supply, routing and slack, each held against signoff/pending.
LAYOUT_CHECKS := constrained,sdc,exceptions,macros,grid,routing,slack
layout-checks-tile: $(TILE_DIR)/final.gds
	signoff run signoff/nlb_tile.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/nlb_tile.layout
layout-checks-engine: $(ENGINE_DIR)/final.gds
	signoff run signoff/nlb_engine.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/nlb_engine.layout

# Layouts that the project's checks judge
# CHECK_LAYOUTS=eco points every check at the ECO'd levels, with its results in folders of its own.
ifeq ($(CHECK_LAYOUTS),eco)
TILE_FINAL = $(TILE_ECO_DIR)/final
ENGINE_FINAL = $(ENGINE_ECO_DIR)/final
METRICS_ENGINE_ENV = $(ENGINE_ENV) BLOCKS=$(TILE_ECO_DIR)/nlb_tile
METRICS_DIR = $(BUILD)/metrics_eco
TILE_FINAL_NETLIST = $(TILE_ECO_DIR)/final.v
ENGINE_FINAL_NETLIST = $(ENGINE_ECO_DIR)/final.v
NETLIST_DIR = $(BUILD)/netlist_eco
TRACE_DIR = $(BUILD)/trace_eco
TRACE_SIGNOFF_SPEF = $(BUILD)/signoff/nlb_engine_eco/parasitics/SS.spef
TRACE_SIGNOFF_RUN = make signoff
TRACE_TILE = $(BUILD)/nlb_tile_eco/nlb_tile
TRACE_RULES = $(BUILD)/kit/rcx_patterns.rules
TRACE_INPUTS = $(BUILD)/nlb_engine_eco/final.def
endif

# Project checks of the routed levels, before and after the ECO
PROJECT_CHECKS := check-metrics-tile check-metrics-engine flat-timing multicast-slack scan-shift-tile \
  scan-shift-engine netlist-x-tile netlist-x-engine
project-checks:
	$(MAKE) check-router $(PROJECT_CHECKS)
	$(MAKE) check-banned-eco check-router-eco
	$(MAKE) $(PROJECT_CHECKS) CHECK_LAYOUTS=eco

# Whole sign-off of every configuration from a clean build
# The tile's runs come first, since the engine's levels check reads the tile's report of the
# same stage. Each run is alone on the machine, because the engine's needs most of its memory.
# RELEASE=1 applies the release bars to the ECO configurations.
SIGNOFF_WHOLE_JOBS ?= 14
RELEASE ?=
signoff:
	$(MAKE) route-tile route-engine
	$(MAKE) eco-tile eco-engine
	signoff run signoff/nlb_tile.toml -j $(SIGNOFF_WHOLE_JOBS)
	signoff run signoff/nlb_engine.toml -j $(SIGNOFF_WHOLE_JOBS)
	signoff run signoff/nlb_tile_eco.toml -j $(SIGNOFF_WHOLE_JOBS) $(if $(RELEASE),--release)
	signoff run signoff/nlb_engine_eco.toml -j $(SIGNOFF_WHOLE_JOBS) $(if $(RELEASE),--release)
	$(MAKE) project-checks
	$(MAKE) views

# Layout metrics, flat timing and multicast slack
include flow/metrics.mk
include flow/kit.mk
include flow/eco.mk
include flow/views.mk

# Equivalence of each level's last netlist with its RTL
include tools/equivalence.mk

# Scan shift and reset of each level's routed netlist
include tools/netlist_sim.mk
include flow/netlist_checks.mk

# Continuous integration
# The function checks and the layout run side by side, each with its own share of the cores.
# Once both levels are routed, sign-off's layout checks of the tile and then of the engine run
# beside the project's own checks, the kit update, the ECO and the views. The two levels'
# layout checks never run together, since the engine's alone holds up to 25 GB.
ci:
	$(MAKE) test-model
	$(MAKE) --output-sync=target -j 2 ci-function ci-layout

ci-function:
	$(MAKE) lint
	$(MAKE) test-lint
	$(MAKE) function-tile FUNCTION_CHECKS=lock,design,bench,mutants,coverage SIGNOFF_JOBS=4
	$(MAKE) function-engine FUNCTION_CHECKS=lock,design,bench,mutants,coverage SIGNOFF_JOBS=4
	$(MAKE) four-state-tile
	$(MAKE) four-state-engine
	$(MAKE) bench-handover
	$(MAKE) bench-start-cut
	$(MAKE) bench-short-reset
	$(MAKE) prove-survivors

ci-layout:
	$(MAKE) route-tile
	$(MAKE) route-engine
	$(MAKE) --output-sync=target -j 2 ci-layout-signoff ci-layout-own

ci-layout-signoff:
	$(MAKE) layout-checks-tile SIGNOFF_JOBS=4
	$(MAKE) layout-checks-engine SIGNOFF_JOBS=4

ci-layout-own:
	$(MAKE) check-router
	$(MAKE) test-check-router
	$(MAKE) equivalence-tile
	$(MAKE) equivalence-engine
	$(MAKE) test-equivalence
	$(MAKE) early-tile EARLY_OUT=$(BUILD)/ci/early SIGNOFF_JOBS=4
	$(MAKE) early-engine EARLY_OUT=$(BUILD)/ci/early SIGNOFF_JOBS=4
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan
	$(MAKE) test-bump-sources
	$(MAKE) check-ready-reset
	$(MAKE) test-check-ready-reset
	$(MAKE) check-metrics-tile
	$(MAKE) check-metrics-engine
	$(MAKE) test-check-metrics
	$(MAKE) flat-timing
	$(MAKE) scan-shift-tile
	$(MAKE) scan-shift-engine
	$(MAKE) test-scan-shift
	$(MAKE) netlist-x-tile
	$(MAKE) netlist-x-engine
	$(MAKE) test-netlist-x
	$(MAKE) kit-update
	$(MAKE) test-kit-update
	$(MAKE) test-check-banned
	$(MAKE) eco-tile
	$(MAKE) eco-engine
	$(MAKE) check-banned-eco
	$(MAKE) check-router-eco
	$(MAKE) equivalence-tile-eco
	$(MAKE) equivalence-engine-eco
	$(MAKE) $(PROJECT_CHECKS) CHECK_LAYOUTS=eco
	$(MAKE) views
	$(MAKE) test-views

FORCE:

# Proofs behind surviving mutants
# Each property is proved by induction, and each is seen to fail by bounded search once its
# bound, an assumption or its reset window is tightened or loosened by one.
FORMAL_DIR = $(BUILD)/formal

# The forward cone of the compare that engine mutant 13 changes, in the flattened engine RTL
# (formal/cone.py). Cut at the engine's y, which the chain proof shows equal, it must reach no
# enable, clock, reset, clock gate, memory address or enable, no output but out_data, no select
# outside the arithmetic units, and none of the other tiles, tile 1's array (the terms), its P
# values or its maxima: so the schedule and those values are the same in the real and the
# changed engine. Without the cut it must fail, since y returns to the tiles as data of the output
# phase through the downlink that also carries their commands.
CONE_MODELS = tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv
CONE_UNITS = rtl/fp32_add.sv rtl/fp32_mul_bf16.sv rtl/nlb_div_e8.sv rtl/nlb_round_e8.sv rtl/tile_exp.sv
CONE_OUTSIDE = u_tile_0. u_tile_2. u_tile_3. u_tile_1.u_array. u_tile_1.u_softmax.unit_p \
  u_tile_1.u_softmax.p_ u_tile_1.u_softmax.rmax_ u_tile_1.u_softmax.incumbent u_tile_1.u_softmax.max_old_value
CONE_ARGS = --top nlb_engine --seed u_tile_1.u_softmax.u_exp.factor_zero --allow-output out_data \
  $(addprefix --unit-file ,$(CONE_UNITS)) $(addprefix --outside ,$(CONE_OUTSIDE))
CONE_READ = read_slang $(ENGINE_RTL) $(CONE_MODELS) --top nlb_engine --ignore-assertions
CONE_FLATTEN = hierarchy -top nlb_engine; proc; flatten; opt -nosdff; opt_clean
$(FORMAL_DIR)/cone_engine.json: $(ENGINE_RTL) $(CONE_MODELS)
	@mkdir -p $(FORMAL_DIR)
	yosys -q -l $(FORMAL_DIR)/cone_yosys.log -p '$(CONE_READ); $(CONE_FLATTEN); write_json $@.tmp' > /dev/null \
	  || { tail -20 $(FORMAL_DIR)/cone_yosys.log; exit 1; }
	mv $@.tmp $@

prove-survivors: $(FORMAL_DIR)/cone_engine.json
	@mkdir -p $(FORMAL_DIR)
	python3 formal/cone.py $(FORMAL_DIR)/cone_engine.json $(CONE_ARGS) --cut y_data > $(FORMAL_DIR)/cone.log \
	  || { cat $(FORMAL_DIR)/cone.log; exit 1; }
	grep '^PASS cone' $(FORMAL_DIR)/cone.log
	! python3 formal/cone.py $(FORMAL_DIR)/cone_engine.json $(CONE_ARGS) > $(FORMAL_DIR)/cone_uncut.log
	grep '^FAIL cone' $(FORMAL_DIR)/cone_uncut.log
	@echo "prove-survivors: the cone of mutant 13 reaches no control sink before y, and the uncut cone is refused"
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/uplink_prove uplink.sby prove > $(abspath $(FORMAL_DIR))/uplink_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/uplink_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/kstage_prove kstage.sby prove > $(abspath $(FORMAL_DIR))/kstage_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/kstage_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/lastkeys_prove lastkeys.sby prove > $(abspath $(FORMAL_DIR))/lastkeys_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/lastkeys_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/rowsum_prove rowsum.sby prove > $(abspath $(FORMAL_DIR))/rowsum_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/rowsum_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/heldpos_prove heldpos.sby prove > $(abspath $(FORMAL_DIR))/heldpos_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/heldpos_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/token_prove token.sby prove > $(abspath $(FORMAL_DIR))/token_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/token_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/factor_prove factor.sby prove > $(abspath $(FORMAL_DIR))/factor_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/factor_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/step_prove step.sby prove > $(abspath $(FORMAL_DIR))/step_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/step_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/sums_prove sums.sby prove > $(abspath $(FORMAL_DIR))/sums_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/sums_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/division_prove division.sby prove > $(abspath $(FORMAL_DIR))/division_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/division_prove.log; exit 1; }
	for task in add mul div0 div1 div2 div3; do \
	  (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/pure_$$task pure.sby $$task) > $(abspath $(FORMAL_DIR))/pure_$$task.log 2>&1 \
	    || { tail -20 $(FORMAL_DIR)/pure_$$task.log; exit 1; }; \
	done
	for task in column psum; do \
	  (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/terms_$$task terms.sby $$task) > $(abspath $(FORMAL_DIR))/terms_$$task.log 2>&1 \
	    || { tail -20 $(FORMAL_DIR)/terms_$$task.log; exit 1; }; \
	done
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/kblocks_prove kblocks.sby prove > $(abspath $(FORMAL_DIR))/kblocks_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/kblocks_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/chain_prove chain.sby prove > $(abspath $(FORMAL_DIR))/chain_prove.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/chain_prove.log; exit 1; }
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/chain_reach chain.sby reach > $(abspath $(FORMAL_DIR))/chain_reach.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/chain_reach.log; exit 1; }
	grep -q 'reached cover statement' $(FORMAL_DIR)/chain_reach.log
	@echo "prove-survivors: nineteen properties proved, and the chain's differing case reached"
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/uplink_tight uplink.sby tight) > $(abspath $(FORMAL_DIR))/uplink_tight.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/uplink_tight.log
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/kstage_close kstage.sby close) > $(abspath $(FORMAL_DIR))/kstage_close.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/kstage_close.log
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/lastkeys_bit_six lastkeys.sby bit_six) > $(abspath $(FORMAL_DIR))/lastkeys_bit_six.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/lastkeys_bit_six.log
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/rowsum_in_reset rowsum.sby in_reset) > $(abspath $(FORMAL_DIR))/rowsum_in_reset.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/rowsum_in_reset.log
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/heldpos_late heldpos.sby late) > $(abspath $(FORMAL_DIR))/heldpos_late.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/heldpos_late.log
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/token_one_more token.sby one_more) > $(abspath $(FORMAL_DIR))/token_one_more.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/token_one_more.log
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/factor_one_binade factor.sby one_binade) > $(abspath $(FORMAL_DIR))/factor_one_binade.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/factor_one_binade.log
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/step_wide step.sby wide) > $(abspath $(FORMAL_DIR))/step_wide.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/step_wide.log
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/sums_close sums.sby close) > $(abspath $(FORMAL_DIR))/sums_close.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/sums_close.log
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/division_high division.sby high) > $(abspath $(FORMAL_DIR))/division_high.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/division_high.log
	for task in add_early mul_early div0_early div1_early div2_early div3_early; do \
	  ! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/pure_$$task pure.sby $$task) > $(abspath $(FORMAL_DIR))/pure_$$task.log 2>&1 || exit 1; \
	  grep -q 'DONE (FAIL' $(FORMAL_DIR)/pure_$$task.log || exit 1; \
	done
	for task in column_tight psum_tight; do \
	  ! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/terms_$$task terms.sby $$task) > $(abspath $(FORMAL_DIR))/terms_$$task.log 2>&1 || exit 1; \
	  grep -q 'DONE (FAIL' $(FORMAL_DIR)/terms_$$task.log || exit 1; \
	done
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/kblocks_tight kblocks.sby tight) > $(abspath $(FORMAL_DIR))/kblocks_tight.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/kblocks_tight.log
	! (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/chain_wide chain.sby wide) > $(abspath $(FORMAL_DIR))/chain_wide.log 2>&1
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/chain_wide.log
	@echo "prove-survivors: nineteen properties proved, and their twenty tightened or loosened copies refused"
