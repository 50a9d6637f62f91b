# Trace the engine's clock tree to the tiles' clock pins and the band stages
# For each tile, the branch from the clock port to the tile's clock pin and to the first
# tile_dn_data register of its band stage is listed buffer by buffer: cell, place and the
# early and late arrival at its output at the corner read, with the routed parasitics. The
# buffers of each level of the tree are counted too. A missing instance or a branch that ends
# without a port stops the trace.

source flow/load.tcl
foreach path [list $::env(LAYOUT) $::env(PARASITICS)] {
  if {![file exists $path]} {
    puts "trace: missing input $path"
    exit 2
  }
}
read_db $::env(LAYOUT)
read_spef $::env(PARASITICS)
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "trace: $level from $::env(LAYOUT) at $corner, parasitics from $::env(PARASITICS)"

# Early and late rising arrival at a pin, in ps
proc arrival {pin} {
  set handle [get_pins $pin]
  format "%.1f/%.1f" [get_property $handle arrival_min_rise] [get_property $handle arrival_max_rise]
}

# Walk from a sink pin back to the clock port
proc trace_sink {inst_name pin_name} {
  global block dbu
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "trace: no instance $inst_name"
    exit 1
  }
  set iterm [$inst findITerm $pin_name]
  set rows {}
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        puts "trace: net [$net getName] has neither a driver nor a port"
        exit 1
      }
      lappend rows "port [$net getName]"
      break
    }
    set buffer [$driver getInst]
    lassign [$buffer getLocation] x y
    lappend rows [format "%-24s %-22s (%7.1f, %7.1f) out %s fanout %d" [$buffer getName] \
      [[$buffer getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [arrival [$buffer getName]/[[$driver getMTerm] getName]] [expr {[llength [$net getITerms]] - 1}]]
    set iterm ""
    foreach candidate [$buffer getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" \
            && [[$candidate getNet] getSigType] ni {POWER GROUND}} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      puts "trace: [$buffer getName] has no connected input"
      exit 1
    }
  }
  puts "sink $inst_name/$pin_name arrival [arrival $inst_name/$pin_name] ps, [expr {[llength $rows] - 1}] buffers"
  foreach row [lreverse $rows] {
    puts "  $row"
  }
}

# Buffers of each level, by the tree builder's names
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([0-9]+|leaf)_} [$inst getName] -> tree_level]} {
    incr count($tree_level)
  }
}
foreach tree_level [lsort -dictionary [array names count]] {
  puts "level $tree_level: $count($tree_level) buffers"
}

foreach tile {0 1 2 3} {
  trace_sink u_tile_$tile clk
  set stages {}
  foreach inst [$block getInsts] {
    if {[regexp "^g_stage\\\\?\\\[$tile\\\\?\\\]\\.u_stage\\.tile_dn_data" [$inst getName]]} {
      lappend stages [$inst getName]
    }
  }
  if {[llength $stages] == 0} {
    puts "trace: no band stage register of tile $tile"
    exit 1
  }
  trace_sink [lindex [lsort -dictionary $stages] 0] CLK
}
