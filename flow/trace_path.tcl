# Time the engine's worst setup path and one named path with a given set of parasitics
# The same database, constraints and timer are used with each parasitics file, so that two runs
# differ only in the extraction they read.

source flow/load.tcl
foreach path [list $::env(LAYOUT) $::env(PARASITICS)] {
  if {![file exists $path]} {
    puts "trace: missing input $path"
    exit 2
  }
}
read_db $::env(LAYOUT)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
puts "trace: $level at $corner, parasitics from $::env(PARASITICS)"

# Report the worst path and the named one, with the clock paths in full
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  puts "trace: no setup path found"
  exit 2
}
puts "trace: worst setup slack [format %.2f [get_property $worst slack]] ps"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2
set from [get_pins $::env(TRACE_FROM)]
set to [get_pins $::env(TRACE_TO)]
if {[llength $from] != 1 || [llength $to] != 1} {
  puts "trace: the named path's pins were not found"
  exit 2
}
set named [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
if {$named eq ""} {
  puts "trace: no path between the named pins"
  exit 2
}
puts "trace: named path slack [format %.2f [get_property $named slack]] ps"
report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 2
