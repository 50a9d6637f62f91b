# Netlist tracing for the scan steps

# Tell a buffer or inverter, a cell of one signal input and one signal output
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Find the cell output that drives a net
proc net_driver {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Follow a clock pin back through clock gates and buffers to its port
# Each clock net is traced once, since thousands of flip-flops share it.
proc clock_root {iterm} {
  global clock_root_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_root_of($name)]} {
    return $clock_root_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set root [clock_root $input]
        }
      }
    }
  }
  set clock_root_of($name) $root
  return $root
}

# Follow a data pin back through buffers and inverters to the cell that drives it
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}
