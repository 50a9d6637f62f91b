# Netlist scan shift and reset checks

BUILD ?= build
TILE_FINAL_NETLIST ?= $(BUILD)/nlb_tile/final.v
ENGINE_FINAL_NETLIST ?= $(BUILD)/nlb_engine/final.v
NETLIST_DIR ?= $(BUILD)/netlist
CELL_MODELS = $(NETLIST_DIR)/asap7_cells.v
TILE_SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
ENGINE_SRAM_MODELS := tb/models/fakeram7_256x256.sv $(TILE_SRAM_MODELS)

# Chain limits and numbering
# The engine's scan ports carry its own chains first, then 16 for each tile in instance order.
SCAN_LIMITS := --max-chains nlb_tile=16 --max-chains nlb_engine=8
ENGINE_BLOCK_CHAINS := --block-chains u_tile_0=8 --block-chains u_tile_1=24 --block-chains u_tile_2=40 \
  --block-chains u_tile_3=56

.PHONY: scan-shift-tile scan-shift-engine test-scan-shift netlist-x-tile netlist-x-engine test-netlist-x

# Cell models of every threshold flavor
$(CELL_MODELS): flow/cell_models.py
	@mkdir -p $(NETLIST_DIR)
	python3 flow/cell_models.py $(PLATFORM_DIR) $@

# Trace the chains of a level into its table and order report
# $(call trace_chains,DIR,OPTIONS,LEVEL_NETLIST BLOCK_NETLISTS)
trace_chains = python3 flow/scan_chains.py --cells $(CELL_MODELS) $(SCAN_LIMITS) $(2) --table $(1)/chains.hex \
  --order $(1)/chains.txt $(3)

# Write the file list of a level's netlist bench
# $(call netlist_files,LEVEL,SRAM_MODELS NETLISTS)
netlist_files = @mkdir -p $(NETLIST_DIR)/$(1) && \
  printf '%s\n' $(CELL_MODELS) $(2) tb/netlist/$(1)_netlist_tb.sv > $(NETLIST_DIR)/$(1)/files.f

# Shift through every chain of a level
# $(call scan_shift,LEVEL,LEVEL_NETLIST,BLOCK_NETLISTS,SRAM_MODELS,TRACE_OPTIONS)
define scan_shift
	$(call netlist_files,$(1),$(4) $(3) $(2))
	$(call trace_chains,$(NETLIST_DIR)/$(1),$(5),$(2) $(3))
	@echo "scan-shift: shifting every chain of $(2), log in $(NETLIST_DIR)/$(1)/scan_shift.log"
	@$(call simulate_netlist_pass,$(NETLIST_DIR)/$(1)/files.f,$(1)_netlist_tb,+test=scan_shift \
	  +chains=$(NETLIST_DIR)/$(1)/chains.hex,$(NETLIST_DIR)/$(1)/scan_shift.log)
endef

# Reset a level from an unknown state and check its control outputs
# $(call netlist_x,LEVEL,NETLISTS,SRAM_MODELS)
define netlist_x
	$(call netlist_files,$(1),$(3) $(2))
	@echo "netlist-x: resetting $(1) from an unknown state, log in $(NETLIST_DIR)/$(1)/reset.log"
	@$(call simulate_netlist_pass,$(NETLIST_DIR)/$(1)/files.f,$(1)_netlist_tb,+test=reset, \
	  $(NETLIST_DIR)/$(1)/reset.log)
endef

scan-shift-tile: $(TILE_FINAL_NETLIST) $(CELL_MODELS)
	$(call scan_shift,nlb_tile,$(TILE_FINAL_NETLIST),,$(TILE_SRAM_MODELS))

scan-shift-engine: $(ENGINE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(CELL_MODELS)
	$(call scan_shift,nlb_engine,$(ENGINE_FINAL_NETLIST),$(TILE_FINAL_NETLIST),$(ENGINE_SRAM_MODELS), \
	  $(ENGINE_BLOCK_CHAINS))

netlist-x-tile: $(TILE_FINAL_NETLIST) $(CELL_MODELS)
	$(call netlist_x,nlb_tile,$(TILE_FINAL_NETLIST),$(TILE_SRAM_MODELS))

netlist-x-engine: $(ENGINE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(CELL_MODELS)
	$(call netlist_x,nlb_engine,$(TILE_FINAL_NETLIST) $(ENGINE_FINAL_NETLIST),$(ENGINE_SRAM_MODELS))

# Show that the checks refuse broken copies of both levels
# Each copy is shifted against the chain table of its good netlist, which is what its chains must
# match. Swapping the scan inputs of flip-flops 100 and 200 of tile chain 0 closes flip-flops 100
# to 199 into a loop and shortens the chain by 100. Tying a scan input low cuts tile chain 2.
# Tying a scan enable low leaves every chain whole for the trace, so only the shift can see tile
# chain 3 and engine chain 7 (the register file's, on pclk) fail.
BROKEN_SCAN_DIR = $(NETLIST_DIR)/broken_scan

# Shift a broken copy, which must fail on the named chain alone
# $(call shift_broken,LEVEL,COPY,SRAM_MODELS BLOCK_NETLISTS,CHAIN,CHAINS)
define shift_broken
	printf '%s\n' $(CELL_MODELS) $(3) $(BROKEN_SCAN_DIR)/$(2).v tb/netlist/$(1)_netlist_tb.sv \
	  > $(BROKEN_SCAN_DIR)/$(2).f
	@echo "test-scan-shift: shifting the $(2) copy, log in $(BROKEN_SCAN_DIR)/$(2).log"
	@$(call simulate_netlist,$(BROKEN_SCAN_DIR)/$(2).f,$(1)_netlist_tb,+test=scan_shift \
	  +chains=$(BROKEN_SCAN_DIR)/$(1)/chains.hex,$(BROKEN_SCAN_DIR)/$(2).log) > /dev/null
	tail -1 $(BROKEN_SCAN_DIR)/$(2).log | grep -qx 'BENCH FAIL'
	grep '^scan: chain $(4), .* FAIL' $(BROKEN_SCAN_DIR)/$(2).log
	test $$(grep -c '^scan: chain .* bits out as shifted in' $(BROKEN_SCAN_DIR)/$(2).log) -eq $$(($(5) - 1))
endef

test-scan-shift: $(TILE_FINAL_NETLIST) $(ENGINE_FINAL_NETLIST) $(CELL_MODELS)
	rm -rf $(BROKEN_SCAN_DIR) && mkdir -p $(BROKEN_SCAN_DIR)/nlb_tile $(BROKEN_SCAN_DIR)/nlb_engine
	$(call trace_chains,$(BROKEN_SCAN_DIR)/nlb_tile,,$(TILE_FINAL_NETLIST)) > $(BROKEN_SCAN_DIR)/nlb_tile/trace.log
	$(call trace_chains,$(BROKEN_SCAN_DIR)/nlb_engine,$(ENGINE_BLOCK_CHAINS),$(ENGINE_FINAL_NETLIST) \
	  $(TILE_FINAL_NETLIST)) > $(BROKEN_SCAN_DIR)/nlb_engine/trace.log

	# Swap two links of tile chain 0
	python3 flow/break_chain.py --order $(BROKEN_SCAN_DIR)/nlb_tile/chains.txt swap $(TILE_FINAL_NETLIST) \
	  0:100 0:200 > $(BROKEN_SCAN_DIR)/swapped.v
	! python3 flow/scan_chains.py --cells $(CELL_MODELS) --table $(BROKEN_SCAN_DIR)/swapped.hex \
	  --order $(BROKEN_SCAN_DIR)/swapped.txt $(BROKEN_SCAN_DIR)/swapped.v > $(BROKEN_SCAN_DIR)/swapped_trace.log 2>&1
	grep 'FAIL: nlb_tile: 100 scan flip-flops on no chain' $(BROKEN_SCAN_DIR)/swapped_trace.log
	$(call shift_broken,nlb_tile,swapped,$(TILE_SRAM_MODELS),0,16)

	# Tie a scan input low in tile chain 2
	python3 flow/break_chain.py --order $(BROKEN_SCAN_DIR)/nlb_tile/chains.txt tie $(TILE_FINAL_NETLIST) 2:500 \
	  > $(BROKEN_SCAN_DIR)/tied.v
	! python3 flow/scan_chains.py --cells $(CELL_MODELS) --table $(BROKEN_SCAN_DIR)/tied.hex \
	  --order $(BROKEN_SCAN_DIR)/tied.txt $(BROKEN_SCAN_DIR)/tied.v > $(BROKEN_SCAN_DIR)/tied_trace.log 2>&1
	grep 'FAIL: nlb_tile chain 2 continues into 0 scan inputs after 500 flip-flops' $(BROKEN_SCAN_DIR)/tied_trace.log
	$(call shift_broken,nlb_tile,tied,$(TILE_SRAM_MODELS),2,16)

	# Tie a scan enable low in tile chain 3
	python3 flow/break_chain.py --order $(BROKEN_SCAN_DIR)/nlb_tile/chains.txt hold $(TILE_FINAL_NETLIST) 3:700 \
	  > $(BROKEN_SCAN_DIR)/held.v
	python3 flow/scan_chains.py --cells $(CELL_MODELS) --table $(BROKEN_SCAN_DIR)/held.hex \
	  --order $(BROKEN_SCAN_DIR)/held.txt $(BROKEN_SCAN_DIR)/held.v > $(BROKEN_SCAN_DIR)/held_trace.log 2>&1
	tail -n +2 $(BROKEN_SCAN_DIR)/nlb_tile/chains.txt > $(BROKEN_SCAN_DIR)/chains_body.txt
	tail -n +2 $(BROKEN_SCAN_DIR)/held.txt | cmp - $(BROKEN_SCAN_DIR)/chains_body.txt
	$(call shift_broken,nlb_tile,held,$(TILE_SRAM_MODELS),3,16)

	# Tie a scan enable low in engine chain 7
	python3 flow/break_chain.py --order $(BROKEN_SCAN_DIR)/nlb_engine/chains.txt hold $(ENGINE_FINAL_NETLIST) 7:40 \
	  > $(BROKEN_SCAN_DIR)/engine_held.v
	$(call shift_broken,nlb_engine,engine_held,$(ENGINE_SRAM_MODELS) $(TILE_FINAL_NETLIST),7,72)
	@echo "test-scan-shift: the swapped links, the tied scan input and the tied scan enables are refused"

# Show that the reset check refuses a tile whose rst_n reaches no logic, and an engine whose
# presetn reaches no logic
BROKEN_RESET_DIR = $(NETLIST_DIR)/broken_reset

# Reset a broken copy, which must fail
# $(call reset_broken,LEVEL,COPY,SRAM_MODELS BLOCK_NETLISTS)
define reset_broken
	printf '%s\n' $(CELL_MODELS) $(3) $(BROKEN_RESET_DIR)/$(2).v tb/netlist/$(1)_netlist_tb.sv \
	  > $(BROKEN_RESET_DIR)/$(2).f
	@echo "test-netlist-x: resetting the $(2) copy, log in $(BROKEN_RESET_DIR)/$(2).log"
	@$(call simulate_netlist,$(BROKEN_RESET_DIR)/$(2).f,$(1)_netlist_tb,+test=reset, \
	  $(BROKEN_RESET_DIR)/$(2).log) > /dev/null
	tail -1 $(BROKEN_RESET_DIR)/$(2).log | grep -qx 'BENCH FAIL'
	grep '^reset: .* FAIL' $(BROKEN_RESET_DIR)/$(2).log
endef

test-netlist-x: $(TILE_FINAL_NETLIST) $(ENGINE_FINAL_NETLIST) $(CELL_MODELS)
	rm -rf $(BROKEN_RESET_DIR) && mkdir -p $(BROKEN_RESET_DIR)
	python3 flow/break_chain.py release $(TILE_FINAL_NETLIST) rst_n > $(BROKEN_RESET_DIR)/tile_released.v
	$(call reset_broken,nlb_tile,tile_released,$(TILE_SRAM_MODELS))
	python3 flow/break_chain.py release $(ENGINE_FINAL_NETLIST) presetn > $(BROKEN_RESET_DIR)/engine_released.v
	$(call reset_broken,nlb_engine,engine_released,$(ENGINE_SRAM_MODELS) $(TILE_FINAL_NETLIST))
	@echo "test-netlist-x: the tile without rst_n and the engine without presetn are refused"
