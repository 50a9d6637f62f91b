# Scan chain stitching along the clock tree's leaves

# Stitched by location alone, neighbours on a chain hang on different leaves of the tree, and
# the derated skew between leaves is larger than a flip-flop's clock to output. Most shift
# paths then need hold buffers. Once the tree is built, each chain runs through one leaf's
# flip-flops after another, so that most shift paths share their clock path to the last buffer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/netlist_walk.tcl

if {$level eq "nlb_tile"} {
  set chains_of [dict create clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}]
} else {
  set chains_of [dict create clk {0 1 2 3 4 5 6} pclk {7}]
}

# Order items along a snake through bands 10 um high
# Each item is {x y payload}. The order runs south through the west half and back north
# through the east half, so that both chain ends lie near the chain pins on the north edge.
proc snake_order {items} {
  global dbu
  set by_x [lsort -real -index 0 $items]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {south north} {
    set keyed {}
    foreach item $part {
      lassign $item x y payload
      set band [expr {int($y / (10.0 * $dbu))}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $payload]
    }
    set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $order -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# Find the net that feeds a chain, behind the input port's buffers
proc chain_head {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_repeater [[$iterm getInst] getMaster]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  error "scan: no flip-flop found behind scan_in\[$chain\]"
}

# Find the pin that leads from the last flip-flop's output to the output port
# The walk goes back from the port through repeaters while each net serves the port alone, and
# returns the pin through which the port hangs on the chain: the input of the first repeater
# that serves only the port, or the port itself. Functional loads on the way keep their nets.
proc chain_tail {chain} {
  global block
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set towards $bterm
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 1 || [[$driver getMTerm] getName] eq "QN"} {
      return $towards
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} break
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set towards $input
        set net [$input getNet]
      }
    }
  }
  error "scan: no flip-flop found ahead of scan_out\[$chain\]"
}

# Sort the scan flip-flops by clock domain
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[0-9]+_ASAP7_75t_L$} [[$inst getMaster] getName]]} continue
  dict lappend flops_of [clock_root [$inst findITerm CLK]] $inst
}

# Find every chain's ends before any chain changes
set head_of [dict create]
set tail_of [dict create]
dict for {root chains} $chains_of {
  foreach chain $chains {
    dict set head_of $chain [chain_head $chain]
    dict set tail_of $chain [chain_tail $chain]
  }
}

# Stitch each chain anew
# A domain's flip-flops are split by x into stripes of equal count, one chain each. Within a
# stripe the leaves follow one another along the snake, and each leaf's flip-flops too.
set freed {}
set links 0
set shared 0
dict for {root chains} $chains_of {
  if {![dict exists $flops_of $root]} {
    error "scan: no scan flip-flop is clocked from $root"
  }
  set flops [lsort -integer -index 0 [lmap inst [dict get $flops_of $root] {
    list [lindex [$inst getLocation] 0] $inst
  }]]
  set flops [lmap item $flops {lindex $item 1}]
  set count [llength $chains]
  set total [llength $flops]
  for {set c 0} {$c < $count} {incr c} {
    set chain [lindex $chains $c]
    set head [dict get $head_of $chain]
    set tail [dict get $tail_of $chain]

    # Group the stripe's flip-flops by leaf
    set members [dict create]
    foreach inst [lrange $flops [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]] {
      dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {leaf insts} $members {
      set sum_x 0.0
      set sum_y 0.0
      set points {}
      foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend points [list $x $y $inst]
      }
      set size [llength $insts]
      lappend groups [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] [snake_order $points]]
    }
    set ordered [concat {*}[snake_order $groups]]

    # Connect each scan input to the previous flip-flop
    set previous_net $head
    set previous_leaf ""
    foreach inst $ordered {
      set input [$inst findITerm SI]
      set old [$input getNet]
      if {$old ne "NULL" && $old ne $previous_net} {
        $input disconnect
        lappend freed [$old getName]
      }
      if {[$input getNet] eq "NULL"} {
        $input connect $previous_net
      }
      set leaf [[$inst findITerm CLK] getNet]
      incr links
      if {$leaf eq $previous_leaf} {
        incr shared
      }
      set previous_leaf $leaf
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous_net [$output getNet]
    }

    # Move the chain's output to the last flip-flop
    set old [$tail getNet]
    if {$old ne $previous_net} {
      $tail disconnect
      $tail connect $previous_net
      lappend freed [$old getName]
    }
    puts "scan: chain $chain on $root, [llength $ordered] flip-flops on [llength $groups] leaves"
  }
}
puts "scan: $shared of $links shift paths stay on one leaf"

# Remove the nets and repeaters that lost every load
set removed 0
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} break
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_repeater [$inst getMaster]]} {
      set next "NULL"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $next
    } else {
      $driver disconnect
      odb::dbNet_destroy $net
      set net "NULL"
    }
  }
}
puts "scan: $removed repeaters left without load removed"
