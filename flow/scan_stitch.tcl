# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/netlist_walk.tcl

# Give each clock domain its chains
# The tile's chains all shift on clk. At the engine, chains 0 to 6 shift on clk and chain 7
# takes the register file on pclk; scan_in and scan_out 8 to 71 belong to the tiles.
if {$level eq "nlb_tile"} {
  set chains_of [dict create clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}]
} else {
  set chains_of [dict create clk {0 1 2 3 4 5 6} pclk {7}]
}

# Sort the scan flip-flops by clock domain
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[0-9]_ASAP7_75t_L$} [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chains_of $root]} {
    error "scan: [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend flops_of $root $inst
}

# Order flip-flops along a chain
# The chain runs south through the west half of its stripe and back north through the east
# half, snaking through bands 10 um high, so that both ends lie near the chain pins on the
# north edge and each shift wire stays short.
proc chain_order {flops} {
  global dbu
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {south north} {
    set keyed {}
    foreach item $part {
      lassign [[lindex $item 1] getLocation] x y
      set band [expr {int($y / (10.0 * $dbu))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along [lindex $item 1]]
    }
    set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# Find the net of a port, making one if the port has none
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain
# A domain's flip-flops are split by x into stripes of equal count, one chain each, west
# to east in the order of the chain pins.
dict for {root chains} $chains_of {
  if {![dict exists $flops_of $root]} {
    error "scan: no scan flip-flop is clocked from $root"
  }
  set flops {}
  foreach inst [dict get $flops_of $root] {
    lappend flops [list [lindex [$inst getLocation] 0] $inst]
  }
  set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
  set count [llength $chains]
  set total [llength $flops]
  for {set c 0} {$c < $count} {incr c} {
    set chain [lindex $chains $c]
    set first [expr {$c * $total / $count}]
    set last [expr {($c + 1) * $total / $count - 1}]
    set ordered [chain_order [lrange $flops $first $last]]

    # Feed the first flip-flop from the chain input
    set previous_net [port_net "scan_in\[$chain\]"]
    set length 0
    set previous_inst ""
    foreach inst $ordered {
      if {$previous_inst ne ""} {
        lassign [$inst getLocation] x y
        lassign [$previous_inst getLocation] px py
        set length [expr {$length + abs($x - $px) + abs($y - $py)}]
      }
      set previous_inst $inst
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous_net [$output getNet]
    }

    # Move the chain output from its tie to the last flip-flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {[$bterm getNet] ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $previous_net
    puts "scan: chain $chain on $root, [llength $ordered] flip-flops, [format %.0f [expr {$length / double($dbu)}]] um between them"
  }
}

# Remove the ties and buffers that drove the chain outputs
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
puts "scan: $removed ties and buffers left without load removed"
