# Layout metrics of a finished level

source flow/load.tcl
source flow/netlist_walk.tcl

# Refuse missing inputs
set layout $::env(LAYOUT)
set parasitics $::env(PARASITICS)
foreach path [list $layout [expr {$parasitics eq "placement" ? $layout : $parasitics}]] {
  if {![file exists $path]} {
    puts "metrics: missing input $path"
    exit 2
  }
}

# Read the tile's constraints without the port drivers
# The engine's tree drives the tile's clock pin, so the tile's latencies must count from that
# pin, as in the tile's timing view, and not from a driver in front of it.
if {$level eq "nlb_tile"} {
  set ::env(NLB_TIMING_VIEW) 1
}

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
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
puts "metrics: $level from $layout at $corner, parasitics from $parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
source flow/metrics_report.tcl

# Convert database units to microns
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

puts $report "section layout"
record "level $level"
record "corner $corner"
record "layout $layout"
record "parasitics $parasitics"

# Sum the areas and count the thresholds
# Fill and decap (CORE SPACER) and taps are physical only, so the threshold count leaves them
# out, while taps still count into the utilization.
set area(cells) 0.0
set area(taps) 0.0
set area(macros) 0.0
foreach kind {L R SL other fill taps macros} {
  set count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr count(macros)
    set area(macros) [expr {$area(macros) + $size}]
  } elseif {[$master isFiller]} {
    incr count(fill)
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr count(taps)
    set area(taps) [expr {$area(taps) + $size}]
  } else {
    set area(cells) [expr {$area(cells) + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr count($vt)
    } else {
      incr count(other)
    }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
record [format "die_um %.3f %.3f" [um [$die dx]] [um [$die dy]]]
record [format "core_area_um2 %.1f" [expr {[um [$core dx]] * [um [$core dy]]}]]
foreach kind {cells taps macros} {
  record [format "${kind}_area_um2 %.1f" $area($kind)]
}
puts $report "end layout"

puts $report "section threshold"
foreach kind {L R SL other fill taps macros} {
  record "$kind $count($kind)"
}
puts $report "end threshold"

# Find the tiles from west to east
if {$level eq "nlb_engine"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nlb_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
  if {[llength $tiles] != 4} {
    puts "metrics: [llength $tiles] tiles found, not 4"
    exit 2
  }

  # Measure the channels beside the outer tiles
  puts $report "section channels"
  set west_box [[lindex $tiles 0] getBBox]
  set east_box [[lindex $tiles end] getBBox]
  record [format "outer west %s %.3f" [[lindex $tiles 0] getName] [um [expr {[$west_box xMin] - [$die xMin]}]]]
  record [format "outer east %s %.3f" [[lindex $tiles end] getName] [um [expr {[$die xMax] - [$east_box xMax]}]]]
  puts $report "end channels"
}

# Count the register stages of the row-max path
# Each tile's rmax_out pins are followed forward through the engine's logic, one flip-flop
# stage per D pin crossed, until the rmax_in pins of the tiles. Scan and enable pins carry no
# row maxima and are not followed. A front keeps the nets reached after each number of stages,
# so a register that holds its value through a multiplexer shows up as a longer path too.
proc is_flop {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}

if {$level eq "nlb_engine"} {
  puts $report "section rmax"
  set deepest 8
  foreach source $tiles {
    set front {}
    foreach iterm [$source getITerms] {
      if {[regexp {^rmax_out} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
    if {[llength $front] != 33} {
      puts "metrics: [$source getName] has [llength $front] connected rmax_out pins, not 33"
      exit 2
    }
    array unset reached
    for {set stages 0} {$stages <= $deepest && [llength $front] > 0} {incr stages} {
      array unset seen
      set next {}
      while {[llength $front] > 0} {
        set net [lindex $front end]
        set front [lreplace $front end end]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set pin [[$iterm getMTerm] getName]
          if {[$master isBlock]} {
            if {[$master getName] eq "nlb_tile" && [regexp {^rmax_in} $pin]} {
              set reached([$inst getName],$stages) 1
            }
          } elseif {[is_flop $master]} {
            if {$pin eq "D"} {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend next [$output getNet]
                }
              }
            }
          } elseif {[$master findMTerm GCLK] eq "NULL"} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend front [$output getNet]
              }
            }
          }
        }
      }
      set front $next
    }
    foreach target $tiles {
      set found {}
      for {set stages 0} {$stages <= $deepest} {incr stages} {
        if {[info exists reached([$target getName],$stages)]} {
          lappend found $stages
        }
      }
      record "path [$source getName] [$target getName] [expr {[llength $found] ? [join $found ,] : "none"}]"
    }
  }
  puts $report "end rmax"
}

# Report the clock tree
puts "metrics: clock reports at $corner"
with_output_to_variable text {report_clock_skew -setup -digits 2}
record_text clock_skew_setup $text
with_output_to_variable text {report_clock_skew -hold -digits 2}
record_text clock_skew_hold $text
with_output_to_variable text {report_clock_latency -digits 2}
record_text clock_latency $text

# Find the clock pins of the registers at a list of pins
proc clock_pins_of {pins} {
  array set found {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set found([get_full_name $pin]) $pin
      continue
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other is_register_clock]} {
        set found([get_full_name $other]) $other
      }
    }
  }
  lmap name [lsort [array names found]] {set found($name)}
}

# Measure the arrival at the flip-flops of each clock
# SRAM and tile clock pins are left out, since the tree treats them apart.
puts $report "section registers"
set fanout {}
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend pins $pin
      dict incr fanout [get_full_name [get_nets -of_objects $pin]]
    }
  }
  record "clock [get_name $clock] [spread $pins]"
}

# Find the clock net with the most flip-flops
# A leaf of a built tree drives a few dozen clock pins, so a net with thousands has no tree.
set widest 0
dict for {net loads} $fanout {
  set widest [expr {max($widest, $loads)}]
}
record "clock_net_fanout $widest"

# Count the buffers and inverters of the clock tree
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_property $clock sources]
}
set tree 0
foreach inst [get_fanout -from $sources -only_cells] {
  set db_inst [$block findInst [get_full_name $inst]]
  if {$db_inst ne "NULL" && [is_repeater [$db_inst getMaster]]} {
    incr tree
  }
}
record "tree_cells $tree"
puts $report "end registers"

# Measure the arrival at the registers on the tile ports
# The tile's own port registers capture the engine's inputs and drive its outputs. At the
# engine, the band's register stage under each tile faces the same ports from outside.
set tile_inputs {rst_n dn_valid dn_kind[*] dn_data[*] up_ready rmax_in_valid rmax_in[*]}
set tile_outputs {dn_credit[*] up_valid up_kind[*] up_data[*] rmax_out_valid rmax_out[*]}
puts $report "section ports"
if {$level eq "nlb_tile"} {
  set capture [get_fanout -from [get_ports $tile_inputs] -endpoints_only]
  set launch [get_fanin -to [get_ports $tile_outputs] -startpoints_only]
  record "tile [spread [clock_pins_of [concat $capture $launch]]]"
} else {
  foreach inst $tiles {
    set name [$inst getName]
    set pins_in [get_pins [lmap port $tile_inputs {string cat $name / $port}]]
    set pins_out [get_pins [lmap port $tile_outputs {string cat $name / $port}]]
    set launch [get_fanin -to $pins_in -startpoints_only]
    set capture [get_fanout -from $pins_out -endpoints_only]
    record "band $name [spread [clock_pins_of [concat $launch $capture]]]"
    record [format "clock_pin %s %.2f" $name [arrival [get_pins $name/clk]]]
  }
}
puts $report "end ports"

close $report
puts "metrics: report written to $::env(REPORT)"
