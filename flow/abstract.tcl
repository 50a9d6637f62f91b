# Tile views for the engine

# Read the constraints without the port drivers, which the engine supplies itself
set ::env(NLB_TIMING_VIEW) 1
source flow/load.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Write the timing view of this run's corner
# Each corner is written by a run of its own, since a run with several corners loaded gives
# every view the slow corner's clock to output.
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level \
  $build/${level}_[string tolower $corner].lib

# Write the abstract once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
