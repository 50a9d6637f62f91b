# Kit and design reading for every stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the layout views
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

# Read the timing views of every threshold
# A stage that repairs setup and hold loads SS and FF together (CORNERS); every other stage and
# each timing view reads one corner, SS unless named.
proc read_corner_views {corner {scene ""}} {
  set lib_dir $::platform/lib/NLDM
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}$option [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    read_liberty {*}$option [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$option $lib_dir/$macro.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty {*}$option ${block}_[string tolower $corner].lib
  }
}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}[lmap corner $corners {string tolower $corner}]
  foreach corner $corners {
    read_corner_views $corner [string tolower $corner]
  }
  set corner [lindex $corners 0]
} else {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  read_corner_views $corner
}

# Keep sequential and clock cells in LVT
# Repair and the clock tree may only add LVT flip-flops, latches, clock gates and clock buffers.
set_dont_use {
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_R *SDF*_ASAP7_75t_SL
  *DHL*_ASAP7_75t_R *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_R *DLL*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
}
