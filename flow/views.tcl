# Hand-off views of a finished level

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
set out $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)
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

# Read the updated kit's timing views of one corner
# At FF the kit names the RVT simple cells twice, once through a link to the later file, and
# only the dated names that sign-off reads are taken.
set corner $::env(CORNER)
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]]
    if {$files eq ""} {
      error "views: the updated kit in $kit has no $group $vt Liberty at $corner"
    }
    foreach file $files {
      read_liberty $file
    }
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $::env(BLOCKS) {
  read_liberty ${block}_[string tolower $corner].lib
}
read_db $build/final.odb
set ::clock_tree_built 1

# Write the timing view of this corner, and the abstract with the slow one
# Each corner is written by a session of its own, since a session with several corners loaded
# gives every view the slow corner's clock to output. The port drivers stay out, because the
# integrating level supplies its own.
if {$step eq "timing"} {
  set ::env(NLB_TIMING_VIEW) 1
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
  write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level \
    $out/${level}_[string tolower $corner].lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
  puts "views: $level timing view at $corner written"
}

# Write the constraints of one mode as sign-off reads them
# The port budgets count from the routed tree's mean clock arrival, so they are written out as
# plain delays.
if {$step eq "sdc"} {
  set mode $::env(SIGNOFF_MODE)
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
  write_sdc -digits 4 $out/${level}_$mode.sdc
  puts "views: $level constraints of $mode written"
}
