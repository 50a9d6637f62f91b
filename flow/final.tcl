# Final stage: extraction, reports and outputs

source flow/load.tcl
read_db $build/droute.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Write the layout before extraction
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract the routed wires
# The kit has one set of extraction rules, so every corner reads the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Time the written parasitics
# The timer takes extracted wires only through a SPEF file, so the reports read the one that
# the views and sign-off are given.
read_spef $build/final.spef

# Report timing on extracted wires at every loaded corner
set report $build/final_timing.rpt
report_design_area > $report
report_clock_skew -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
