# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set track 0.048

# List the ports of a bus, lowest bit first
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread pins evenly over a stretch of one edge
# Pins stand on M5 tracks, so each centre is snapped to the track grid.
proc spread {pins edge from to} {
  global die_bottom die_top track
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $track} {
    error "tile pins: $count pins do not fit between $from and $to um"
  }
  set y [expr {$edge eq "south" ? $die_bottom : $die_top}]
  set x [expr {$from + $step / 2}]
  foreach pin $pins {
    set centre [expr {round(($x - 0.012) / $track) * $track + 0.012}]
    place_pin -pin_name $pin -layer M5 -location [list $centre $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Find the stretch of the south edge between the K and V columns
set core [$block getCoreArea]
set west_limit $die_left
set east_limit $die_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + $dbu} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$centre < ($die_left + $die_right) / 2} {
    set west_limit [expr {max($west_limit, [$box xMax] / double($dbu))}]
  } else {
    set east_limit [expr {min($east_limit, [$box xMin] / double($dbu))}]
  }
}
set south_from [expr {$west_limit + 2.0}]
set south_to [expr {$east_limit - 2.0}]

# Place the engine ports on the south edge
# Downlink and credits face the ingress side of the engine, the row-max channel sits in the
# middle and the uplink faces the reduction and egress side.
set south_pins [concat \
  dn_valid [bus dn_kind 3] [bus dn_data 256] [bus dn_credit 4] \
  rst_n rmax_out_valid [bus rmax_out 32] rmax_in_valid [bus rmax_in 32] \
  up_ready up_valid [bus up_kind 3] [bus up_data 128]]
spread $south_pins south $south_from $south_to

# Place clock and scan on the north edge
# The clock enters at the middle, under the engine's clock trunk, with the scan enable and test
# mode beside it. Each chain's input and output pins stand side by side over the middle half
# of the edge, west to east in chain order like the stripes the chains fill.
set middle [expr {($die_left + $die_right) / 2}]
set reach [expr {($die_right - $die_left) / 4}]
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < 8} {
    lappend west_chains {*}$pair
  } else {
    lappend east_chains {*}$pair
  }
}
spread $west_chains north [expr {$middle - $reach}] [expr {$middle - 4.0}]
spread {scan_en test_mode} north [expr {$middle - 4.0}] [expr {$middle - 1.0}]
spread clk north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
spread $east_chains north [expr {$middle + 4.0}] [expr {$middle + $reach}]
