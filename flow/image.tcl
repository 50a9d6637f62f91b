# Layout picture from the placed DEF

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place_detail"}]

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
  read_lef $block.lef
}
read_def $build/$stage.def

# Draw it without the grid, which would hide the cells
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build/$level.png"}]
# Standard cells vanish below a pixel, so a wide level is drawn with its placement density.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(DENSITY_MAP)]} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $width {*}$options $image
