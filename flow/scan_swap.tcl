# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

source flow/netlist_walk.tcl

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Record each flip-flop's clock
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain([$inst getName]) [clock_root [$inst findITerm CLK]]
  }
}

# Swap every flip-flop but the first stages of synchronizers
# A first stage is one whose data comes from a register of another clock; it stays a plain
# flip-flop, so that nothing but the second stage ever reads it.
set swapped 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  set source [data_source [$inst findITerm D]]
  if {$source ne "" && [info exists domain([$source getName])] && $domain([$source getName]) ne $domain($name)} {
    incr kept
    continue
  }
  regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  odb::dbInst_destroy $inst
  incr swapped
}
# Open every clock gate in shift
# Synthesis ties the test enable of the gates it infers low, so those registers would stop
# shifting while their enable is low. Each such pin moves to scan_en, and a tie cell left
# without a load goes.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}
puts "scan: $gates inferred clock gates take scan_en as their test enable"

global_connect
puts "scan: $swapped flip-flops swapped for scan flip-flops, $kept synchronizer first stages kept plain"
