# Attention tile constraints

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

# Hold the scan enable in shift
if {$mode eq "shift"} {
  # Shift puts every flip-flop on its scan input and opens every column clock gate.
  # test_mode reaches nothing inside the tile, so it takes no case here.
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load the ports
# A timing view is written without the driver, which would otherwise count into every arc of the view.
if {![info exists ::env(NLB_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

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

# Budget the registered engine ports
# Every such port has its own register next to the pin, which needs about 100 ps at SS
# (port buffer, a short wire and setup, or clock to output and the output buffer).
# The tile keeps 30% of the period for that (286 ps at 0.952 ns) and leaves 70% (666 ps)
# to the engine, whose register stage under the tile drives or captures the pin and may
# spend the rest on the wire across the band.
set engine_share [expr {0.70 * $core_period}]
set registered_inputs [get_ports {rst_n dn_valid dn_kind[*] dn_data[*] up_ready rmax_in_valid rmax_in[*]}]
set registered_outputs [get_ports {dn_credit[*] up_valid up_kind[*] up_data[*] rmax_out_valid rmax_out[*]}]
set_input_delay {*}$core_edge -max $engine_share $registered_inputs
set_input_delay {*}$core_edge -min 0 $registered_inputs
set_output_delay {*}$core_edge -max $engine_share $registered_outputs
set_output_delay {*}$core_edge -min 0 $registered_outputs

# Budget the scan chain ends
# They run straight to the engine's north edge. Shift gives them the engine's share of the
# 10 ns period; in functional mode they carry data that nothing samples at the core rate, so
# they keep 95% of the period for the wire to the north edge.
if {$mode eq "shift"} {
  set scan_share $engine_share
} else {
  set scan_share [expr {0.05 * $core_period}]
}
set_input_delay {*}$core_edge -max $scan_share [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Budget the scan enable
# scan_en fans out to every scan flip-flop and column clock gate without a register,
# so the tile keeps 70% of the period for its buffer tree.
set_input_delay {*}$core_edge -max [expr {0.30 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
