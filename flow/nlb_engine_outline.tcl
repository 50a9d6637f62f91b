# Engine outline, tile row and SRAM arrangement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Snap a coordinate to the placement grid
proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Round a width up to the placement grid
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Find the tiles and SRAMs
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "nlb_tile"} {
    if {![regexp {u_tile_([0-3])$} [$inst getName] -> index]} {
      error "engine floorplan: tile instance [$inst getName] has no index"
    }
    set tile($index) $inst
  } elseif {[regexp {(u_wt[0-3]|u_res[01])\.u_macro$} [$inst getName] -> name]} {
    set sram($name) $inst
  }
}
foreach name {0 1 2 3} {
  if {![info exists tile($name)]} {
    error "engine floorplan: no tile u_tile_$name"
  }
}
foreach name {u_wt0 u_wt1 u_wt2 u_wt3 u_res0 u_res1} {
  if {![info exists sram($name)]} {
    error "engine floorplan: no SRAM instance $name"
  }
}

# Size the die around the tile row
# Four tiles stand in one row with plain channels between them and beside the outer ones.
# The die is twice as wide as it is high, and the tiles keep a margin under the north edge
# for the clock and scan feeds. A tile's tracks start from its own origin with the engine's
# offsets, so each tile stands on a multiple of 0.576 um, the least common multiple of the M3
# to M7 pitches, and its pins and supply straps land on the engine's tracks. The tiles are
# placed first, each a channel or a little more east of the last, and the die closes a channel
# or a little more east of the last tile.
set tile_side [expr {[[$tile(0) getMaster] getWidth] / double($dbu)}]
set channel 10.0
set north_margin [snap_up 12.0 $row_height]
set tile_grid 0.576
set tile_x {}
set x 0.0
for {set index 0} {$index < 4} {incr index} {
  set x [snap_up [expr {$x + $channel}] $tile_grid]
  lappend tile_x $x
  set x [expr {$x + $tile_side}]
}
set die_width [snap_up [expr {$x + $channel}] [expr {2 * $row_height}]]
set die_height [expr {$die_width / 2}]
set margin [expr {4 * $row_height}]
puts [format "engine: die %.2f by %.2f um, tiles of %.2f um" $die_width $die_height $tile_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Place the tiles west to east under the north margin
# The SRAMs' M4 pins need a multiple of 0.048 um.
set track_pitch 0.048
set tile_y [expr {floor(($die_height - $north_margin - $tile_side) / $tile_grid) * $tile_grid}]
for {set index 0} {$index < 4} {incr index} {
  place_macro -macro_name [$tile($index) getName] -location [list [lindex $tile_x $index] $tile_y] -orientation R0 -exact
}
set band_top [expr {$tile_y - $channel}]
set band_middle [expr {($margin + $band_top) / 2}]
puts [format "engine: logic band from %.2f to %.2f um" $margin $band_top]

# Place the weight SRAMs in the middle of the band
# Two mirrored pairs face each other across the middle, where the weight multicast and the
# row-max reduction sit, at the same distance from every tile.
set wt_master [$sram(u_wt0) getMaster]
set wt_width [expr {[$wt_master getWidth] / double($dbu)}]
set wt_height [expr {[$wt_master getHeight] / double($dbu)}]
set pin_channel [snap 8.0 $site_width]
set middle_gap [snap 40.0 $site_width]
set y [snap [expr {$band_middle - $wt_height / 2}] $track_pitch]
set x [snap [expr {$die_width / 2 - $middle_gap / 2 - $wt_width}] $site_width]
foreach name {u_wt1 u_wt0} {
  place_macro -macro_name [$sram($name) getName] -location [list $x $y] -orientation MY -exact
  set x [snap [expr {$x - $pin_channel - $wt_width}] $site_width]
}
set x [snap [expr {$die_width / 2 + $middle_gap / 2}] $site_width]
foreach name {u_wt2 u_wt3} {
  place_macro -macro_name [$sram($name) getName] -location [list $x $y] -orientation R0 -exact
  set x [snap [expr {$x + $wt_width + $pin_channel}] $site_width]
}

# Place the residual SRAMs in the east half, above the egress pins
# They face west, towards the residual add and the reduction at the middle.
set res_master [$sram(u_res0) getMaster]
set res_width [expr {[$res_master getWidth] / double($dbu)}]
set res_height [expr {[$res_master getHeight] / double($dbu)}]
set y [snap [expr {$band_middle - $res_height / 2}] $track_pitch]
set x [snap [expr {$die_width * 0.75 - $pin_channel / 2 - $res_width}] $site_width]
foreach name {u_res1 u_res0} {
  place_macro -macro_name [$sram($name) getName] -location [list $x $y] -orientation R0 -exact
  set x [snap [expr {$x + $res_width + $pin_channel}] $site_width]
}

# Fix every macro
foreach name [array names tile] {
  $tile($name) setPlacementStatus FIRM
}
foreach name [array names sram] {
  $sram($name) setPlacementStatus FIRM
}

# Record the pin channels
# Each channel between a pair carries the pins of the SRAM whose pins face it.
set pin_channels {}
foreach {west east} {u_wt0 u_wt1 u_wt2 u_wt3 u_res1 u_res0} {
  set west_box [$sram($west) getBBox]
  set east_box [$sram($east) getBBox]
  lappend pin_channels [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
    [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
}
