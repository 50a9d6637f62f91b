# Global routing stage

source flow/load.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Route on the level's layers
# The clock keeps to M4 and above, where the wires are wider and the RC lower.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-[lindex [split $::env(SIGNAL_LAYERS) -] 1]
set_global_routing_layer_adjustment * $::env(GROUTE_ADJUSTMENT)
global_route -congestion_report_file $build/groute_congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
set report $build/groute_timing.rpt
report_design_area > $report
report_clock_skew -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build/groute.odb
