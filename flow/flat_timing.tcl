# Flat timing of the engine with its four tiles

source flow/load.tcl

# Refuse missing inputs
set inputs {}
foreach name {ENGINE_NETLIST TILE_NETLIST ENGINE_SPEF TILE_SPEF} {
  set path $::env($name)
  if {![file exists $path]} {
    puts "flat timing: missing input $path"
    exit 2
  }
  lappend inputs $path
}
lassign $inputs engine_netlist tile_netlist engine_spef tile_spef
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]

# Link the tile as a module of its own
# The tile's netlist takes the place of its timing view, so no tile Liberty is read.
read_verilog $engine_netlist
read_verilog $tile_netlist
link_design -hier nlb_engine
set tiles [lsort [lmap cell [get_cells -filter "ref_name =~ nlb_tile*" *] {get_full_name $cell}]]
if {[llength $tiles] != 4} {
  puts "flat timing: [llength $tiles] tiles found, not 4"
  exit 2
}

# Read the parasitics of each level
read_spef $engine_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# Read the engine's constraints
# With the tree built, the port budgets count from the mean clock arrival at the registers,
# which here takes in the tiles' registers as well.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/nlb_engine.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "flat timing: $mode mode at $corner, $clocks clocks"

set report [open $::env(REPORT) w]
source flow/metrics_report.tcl

puts $report "section inputs"
record "mode $mode"
record "corner $corner"
record "clocks $clocks"
foreach path $inputs {
  record "input $path"
}
puts $report "end inputs"

# Report the worst and total slack
with_output_to_variable text {
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
}
record_text slack $text

# Report the worst slack between registers
# The port budgets count from the mean clock arrival over every register, the tiles' too,
# while the engine's own sign-off counts from the engine's registers and judges its ports. So
# the flat run is judged on paths from register to register, and its port paths are reported.
set register_clocks [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]
puts $report "section internal"
foreach check {max min} {
  set worst ""
  foreach path [find_timing_paths -from $register_clocks -to $register_inputs -path_delay $check] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    record "internal $check none"
  } else {
    record [format "internal %s %.2f %s %s" $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
puts $report "end internal"

with_output_to_variable text {
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
}
record_text worst_paths $text
with_output_to_variable text {report_parasitic_annotation}
record_text annotation $text

# Find the worst paths across each tile's edge
set tile_inputs {rst_n dn_valid dn_kind[*] dn_data[*] up_ready rmax_in_valid rmax_in[*]}
set tile_outputs {dn_credit[*] up_valid up_kind[*] up_data[*] rmax_out_valid rmax_out[*]}
puts $report "section boundary"
set edge_pins {}
foreach tile $tiles {
  set pins(into) [get_pins [lmap port $tile_inputs {string cat $tile / $port}]]
  set pins(out_of) [get_pins [lmap port $tile_outputs {string cat $tile / $port}]]
  lappend edge_pins {*}$pins(into) {*}$pins(out_of)
  foreach direction {into out_of} {
    foreach check {max min} {
      set path [find_timing_paths -through $pins($direction) -path_delay $check]
      if {[llength $path] == 0} {
        record "path $tile $direction $check none"
        continue
      }
      record [format "path %s %s %s %.2f %s %s" $tile $direction $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts $report "end boundary"
foreach check {max min} {
  with_output_to_variable text {
    report_checks -through $edge_pins -path_delay $check -group_path_count 5 -format end
    report_checks -through $edge_pins -path_delay $check -fields {slew capacitance fanout}
  }
  record_text boundary_paths_$check $text
}

# Measure the port skew of each tile
# The registers that face the tile's ports are found from its pins: backward and forward
# through the logic, to the band's register stage outside and the tile's port registers
# inside, told apart by the tile's name.
puts $report "section port_skew"
foreach tile $tiles {
  set pins_in [get_pins [lmap port $tile_inputs {string cat $tile / $port}]]
  set pins_out [get_pins [lmap port $tile_outputs {string cat $tile / $port}]]
  set found [concat [get_fanin -to $pins_in -startpoints_only] [get_fanout -from $pins_in -endpoints_only] \
    [get_fanin -to $pins_out -startpoints_only] [get_fanout -from $pins_out -endpoints_only]]
  foreach pin $found {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {![get_property $clock_pin is_register_clock]} continue
      set name [get_full_name $clock_pin]
      set where [expr {[string first "$tile/" $name] == 0 ? "tile" : "band"}]
      set clock_pin_of($where,$name) $clock_pin
    }
  }
  foreach where {band tile} {
    set chosen [lmap key [lsort [array names clock_pin_of "$where,*"]] {set clock_pin_of($key)}]
    record "$where $tile [spread $chosen]"
  }

  # Find the widest clock net at these registers
  # A leaf of a built tree drives a few dozen clock pins, so a net with thousands has no tree.
  set nets {}
  foreach key [array names clock_pin_of] {
    set net [get_nets -of_objects $clock_pin_of($key)]
    dict set nets [get_full_name $net] $net
  }
  set widest 0
  dict for {name net} $nets {
    set widest [expr {max($widest, [llength [get_pins -of_objects $net]])}]
  }
  record "fanout $tile $widest"
  array unset clock_pin_of
}
puts $report "end port_skew"

close $report
puts "flat timing: report written to $::env(REPORT)"
