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
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$level.png
