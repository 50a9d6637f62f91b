# Ready outputs against the raw resets

source flow/load.tcl
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_def $::env(DEF)
}
read_sdc constraints/$level.sdc

# Find timing paths from each raw reset to each ready output
# The reset synchronizers clear asynchronously, so a path from rst_n or presetn to in_ready or
# apb_ready would let a ready fall between clock edges. Each ready must leave a register that
# is clocked by its own domain and reset only synchronously.
set failures 0
set domain(in_ready) core_clk
set domain(apb_ready) apb_clk
foreach {reset ready} {rst_n in_ready presetn apb_ready} {
  set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $ready] -unconstrained]
  if {[llength $paths] > 0} {
    puts "FAIL: a timing path runs from $reset to $ready"
    report_checks -from [get_ports $reset] -to [get_ports $ready] -unconstrained
    incr failures
  } else {
    puts "pass: no timing path from $reset to $ready"
  }

  # Check that the ready output is launched by its own domain's clock
  set launch [find_timing_paths -to [get_ports $ready]]
  set clock [get_property [get_property $launch startpoint_clock] full_name]
  set start [get_property [get_property $launch startpoint] full_name]
  if {$clock ne $domain($ready)} {
    puts "FAIL: $ready is launched by clock '$clock' at $start, not by $domain($ready)"
    incr failures
  } else {
    puts "pass: $ready is launched by $clock at $start"
  }
}

if {$failures > 0} {
  puts "check: $failures findings failed"
  exit 1
}
puts "check: every finding passed"
