# Floorplan stage

source flow/load.tcl
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.sdc
source $platform/setRC.tcl

# Lay out the outline and macros
source flow/${level}_outline.tcl

# Make the routing tracks and layers
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Place the pins
source flow/${level}_pins.tcl

# Cut the rows around macros and place the taps
# Taps stand at most 25 um apart, inside the kit's 30 um tap distance; rows keep 2 um from
# each macro side so that its pins stay reachable.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 -halo_width_x 2.0 -halo_width_y 1.08

# Clear the pin channels of rows and block them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach channel $pin_channels {
  lassign $channel x_low y_low x_high y_high
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isEndCap] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      odb::dbInst_destroy $inst
    }
  }
  create_blockage -region [lmap value $channel {expr {$value / double($dbu)}}]
}

# Build the power grid
source flow/${level}_grid.tcl

# Swap the flip-flops for scan flip-flops
source flow/scan_swap.tcl

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
