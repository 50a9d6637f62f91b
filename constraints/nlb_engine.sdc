# Engine constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# Core clock
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 952
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold the test controls in shift
if {$mode eq "shift"} {
  # Shift puts every flip-flop on its scan input and opens every column clock gate.
  set_case_analysis 1 [get_ports scan_en]
  # Scan tests run with both reset synchronizers bypassed, so the tester owns the domain resets.
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load the ports
# A timing view is written without the driver, which would otherwise count into every arc of the view.
if {![info exists ::env(NLB_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [get_ports {in_ready out_data[*] out_valid}]
set_load 10.0 [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq scan_out[*]}]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further
# The fakeram macros have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Ingress stream
set ingress_inputs [get_ports {in_data[*] in_valid out_ready}]
set_input_delay {*}$core_edge -max 380 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs

# Egress stream
set egress_outputs [get_ports {in_ready out_data[*] out_valid}]
set_output_delay {*}$core_edge -max 400 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_strb[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan chains
# Chain 7 holds the register file and shifts on apb_clk, every other chain on core_clk.
# Shift gives the chain ends 2 ns outside. In functional mode the chain ends carry data that
# nothing outside samples at the core rate, so they keep 95% of the period for the wire to the
# north edge.
if {$mode eq "shift"} {
  set core_scan_budget 2000
  set apb_scan_budget 2000
} else {
  set core_scan_budget [expr {0.05 * $core_period}]
  set apb_scan_budget 500
}
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain != 7} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]

# Bound the clock domain crossings
# core_clk and apb_clk are asynchronous. Configuration and status cross as held words under a
# request and acknowledge handshake through two-stage synchronizers, so each crossing path only
# has to arrive within one core period; hold between the two clocks has no meaning.
set_max_delay -ignore_clock_latency 952 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 952 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Bound the raw resets
# rst_n and presetn are asserted asynchronously and released through the reset synchronizers,
# so they carry no clock; the bound keeps their wires to the synchronizers short.
set_max_delay -ignore_clock_latency 952 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the static test controls
# scan_en and test_mode reach flip-flops of both clock domains and only change while the clocks
# are stopped between functional and test runs, so they carry no clock and no hold check. The
# tester holds them at least one shift period (10 ns) before the next clock edge, which bounds
# their spread over the die.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
