# Engine pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set track 0.048

# Snap an x position to an M5 track
proc on_track {x} {
  global track
  expr {round(($x - 0.012) / $track) * $track + 0.012}
}

# List the ports of a bus, lowest bit first
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread pins evenly over a stretch of one edge
proc spread {pins edge from to} {
  global die_bottom die_top track
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $track} {
    error "engine pins: $count pins do not fit between $from and $to um"
  }
  set y [expr {$edge eq "south" ? $die_bottom : $die_top}]
  set x [expr {$from + $step / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list [on_track $x] $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Place the shared buffer's ports on the south edge in its order
# The order comes from the committed pin-order file, ingress LSB at the west corner.
set order_file [open flow/engine_pins_south.txt]
set south_pins [lsearch -all -inline -not -regexp [split [string trim [read $order_file]] "\n"] {^#}]
close $order_file
spread $south_pins south [expr {$die_left + 10.0}] [expr {$die_right - 10.0}]

# Place the tiles' scan pins right above the tiles' own
# Each tile's chains pass straight through the north margin to the engine's edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nlb_tile"} continue
  regexp {u_tile_([0-3])$} [$inst getName] -> index
  lassign [$inst getLocation] tile_x tile_y
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$mterm getName] -> direction bit]} continue
    set box [$mterm getBBox]
    set x [expr {($tile_x + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
    set port "scan_$direction\[[expr {8 + 16 * $index + $bit}]\]"
    place_pin -pin_name $port -layer M5 -location [list [on_track $x] $die_top] -force_to_die_boundary
  }
}

# Place clocks, resets, APB and the engine's own chains on the north edge
# They sit over the middle channel between tiles 1 and 2, which leads them down to the
# register file and the band's clock tree; the clock itself enters at the exact middle.
set middle [expr {($die_left + $die_right) / 2}]
set west_pins [concat [bus scan_in 8] apb_sel apb_enable apb_write [bus apb_addr 12] \
  [bus apb_strb 4] [bus apb_wdata 32] pclk presetn rst_n]
set east_pins [concat scan_en test_mode apb_ready apb_slverr apb_irq [bus apb_rdata 32] \
  [bus scan_out 8]]
spread $west_pins north [expr {$middle - 45.0}] [expr {$middle - 1.0}]
spread clk north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
spread $east_pins north [expr {$middle + 1.0}] [expr {$middle + 45.0}]
