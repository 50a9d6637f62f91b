# Slack of the multicast register stages

source flow/load.tcl

# Refuse missing inputs
set layout $::env(LAYOUT)
set parasitics $::env(PARASITICS)
foreach path [list $layout [expr {$parasitics eq "placement" ? $layout : $parasitics}]] {
  if {![file exists $path]} {
    puts "multicast slack: missing input $path"
    exit 2
  }
}
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]

# Read the layout and its parasitics
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# Read the constraints
# With the tree built, the port budgets count from the mean clock arrival at the registers.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "multicast slack: $level from $layout at $corner, parasitics from $parasitics, $clocks clocks"

set report [open $::env(REPORT) w]
source flow/metrics_report.tcl

puts $report "section inputs"
record "corner $corner"
record "layout $layout"
record "parasitics $parasitics"
record "clocks $clocks"
puts $report "end inputs"

# Find the worst path of a check and name its ends
proc worst {check args} {
  set path [find_timing_paths {*}$args -path_delay $check]
  if {[llength $path] == 0} {
    return "none"
  }
  format "%.2f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# Time each tile's downlink stage
# The stage is the row of downlink registers under the tile. Its inputs come from the
# sequencer and the ingress near the centre, and its outputs go straight into the tile's
# downlink pins, which are the only ends counted on that side, since the scan chain also
# leaves the stage.
puts $report "section stages"
set stages 0
for {set tile 0} {$tile < 4} {incr tile} {
  set registers [get_cells "g_stage\[$tile\].u_stage.tile_dn_*"]
  if {[llength $registers] == 0} continue
  incr stages
  set data_pins [get_pins -of_objects $registers -filter "name == D"]
  set clock_pins [get_pins -of_objects $registers -filter "is_register_clock == 1"]
  set tile_pins [get_pins "u_tile_$tile/dn_*"]
  record "registers $tile [llength $registers]"
  foreach check {max min} {
    record "into $tile $check [worst $check -to $data_pins]"
    record "out_of $tile $check [worst $check -from $clock_pins -to $tile_pins]"
  }
}
puts $report "end stages"
close $report

if {$stages != 4} {
  puts "multicast slack: $stages downlink stages found, not 4"
  exit 2
}
puts "multicast slack: report written to $::env(REPORT)"
