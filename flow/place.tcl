# Global placement stage

source flow/load.tcl
read_db $build/floorplan.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl

# Place once to find the scan order
global_placement -density $::env(PLACE_DENSITY)

# Stitch the chains
source flow/scan_stitch.tcl

# Place again, driven by timing
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

write_db $build/place_global.odb
write_def $build/place_global.def
