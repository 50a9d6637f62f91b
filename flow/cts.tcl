# Clock tree stage

source flow/load.tcl
read_db $build/place_detail.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl

# Estimate clock wires on M5
# The platform's default clock resistance is that of the thin lower layers, while the tree is
# routed on M4 to M6.
set_wire_rc -clock -layer M5

# Build the tree from LVT clock buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr half

# Stitch the scan chains along the tree's leaves
source flow/scan_restitch.tcl

# Time the ports against the tree
# The port budgets count from the mean clock arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect

# Report timing after the tree
estimate_parasitics -placement
set report $build/cts_timing.rpt
report_design_area > $report
report_clock_skew -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build/cts.odb
