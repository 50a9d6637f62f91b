# Report lines of the metrics scripts

# Write one report line and show it
proc record {line} {
  global report
  puts $report $line
  puts "  $line"
}

# Write a tool report into its own section
proc record_text {name text} {
  global report
  puts $report "section $name"
  puts -nonewline $report $text
  puts $report "end $name"
}

# Take the clock arrival at a register pin
# The arrival is taken midway between its early and late figures, as port budgets take it.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Give the count, least, mean and largest arrival of a list of clock pins
proc spread {pins} {
  set times [lmap pin $pins {arrival $pin}]
  if {[llength $times] == 0} {
    return "0 - - -"
  }
  format "%d %.2f %.2f %.2f" [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}
