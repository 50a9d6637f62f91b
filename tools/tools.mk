# Synthesis and layout tools

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# Synthesize one level with gatesyn
# $(call synthesize,TOP,OUT,RTL,SDC,MACROS,BLACK_BOXES,BLOCK_LIBS,MARGIN_PS)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
  SYNTH_MACROS="$(5)" SYNTH_BLACKBOX="$(6)" SYNTH_BLOCK_LIBS="$(7)" SYNTH_MARGIN_PS=$(or $(8),0) \
  SYNTH_THREADS=$(SYNTH_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# Run a layout script with laypnr, which reads OpenROAD's commands
# $(call layout_script,SCRIPT)
layout_script = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) laypnr -exit $(1)

# Run one layout stage, its output in a log
# $(call lay_out,SCRIPT,LOG)
lay_out = $(call layout_script,$(1)) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Run one bench run in the four-state simulator, which must end on BENCH PASS
# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1 \
  && tail -1 $(4) | grep -qx 'BENCH PASS' \
  || { tail -20 $(4); echo "bench: $(3) failed, see $(4)"; exit 1; }

# Run one bench run beside a second top that sets a parameter, such as the column count
# $(call simulate_with,FILE_LIST,TOPS,PLUSARGS,LOG,NAME=VALUE)
simulate_with = poppy sim -f $(1) $(foreach top,$(2),--top $(top)) --seed 1 -G $(5) $(3) > $(4) 2>&1 \
  && tail -1 $(4) | grep -qx 'BENCH PASS' \
  || { tail -20 $(4); echo "bench: $(3) $(5) failed, see $(4)"; exit 1; }
