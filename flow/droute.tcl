# Detailed routing stage

source flow/load.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# Route in detail
detailed_route -output_drc $build/droute_drc.rpt -droute_end_iter 64

# Repair timing on extracted wires
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Fill the rows
# Each threshold has its own fillers, since the rows keep the implant of the cells beside them.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Check the wiring
set faults [check_wiring]
puts "droute: $faults wiring faults"
detailed_route -check_only -output_drc $build/droute_drc.rpt

write_db $build/droute.odb
