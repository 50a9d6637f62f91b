# Netlist simulation with Poppy

# Poppy runs a helper thread besides its simulation threads, so 2 keeps a run within 3 cores.
NETLIST_SIM_THREADS ?= 2

# Run one netlist bench in the four-state simulator, its output shown and kept in a log
# The cells run without their specify blocks, in zero delay. The simulator's exit status is kept
# beside the log, because the pipe into tee would hide it.
# $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS,LOG)
simulate_netlist = { poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(NETLIST_SIM_THREADS) \
  --build-threads $(NETLIST_SIM_THREADS) $(3) 2>&1; \
  echo $$? > $(4).status; } | tee $(4)

# Run one netlist bench that must exit 0 and end on BENCH PASS
# $(call simulate_netlist_pass,FILE_LIST,TOP,PLUSARGS,LOG)
simulate_netlist_pass = $(call simulate_netlist,$(1),$(2),$(3),$(4)) \
  && test "$$(cat $(4).status)" = 0 && tail -1 $(4) | grep -qx 'BENCH PASS' \
  || { echo "netlist bench: $(3) failed, see $(4)"; exit 1; }
