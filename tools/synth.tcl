# Synthesis of one level with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the SS libraries of every threshold
# The first file sets the time unit, so the standard cells come first and the macros last.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Read the hardened blocks' timing views
# A block that is a library cell stays one instance, written without the RTL's parameters.
foreach view $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $view
}

# Keep sequential cells in LVT
# Flip-flops, latches and clock gates are LVT at every level, so SLVT stays a budget for the
# logic of critical paths. DFFHQx4 has no scan twin, and the layout swaps flops for scan flops.
set_dont_use {
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
  *SDF*_ASAP7_75t_R *SDF*_ASAP7_75t_SL
  *DHL*_ASAP7_75t_R *DHL*_ASAP7_75t_SL
  *DLL*_ASAP7_75t_R *DLL*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  SDF*_ASAP7_75t_L
}

# Build adders from plain gates
# The kit's full and half adder cells are weak, and adders mapped onto them ripple through one
# carry cell a bit: placed, a 28-bit sum took 1 ns, which the synthesis estimate did not show.
set_dont_use {FAx1_ASAP7_75t_* HAxp5_ASAP7_75t_*}

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Read the design
# Registers keep their names and are neither joined nor dropped as constants, so that the
# sign-off comparison with the RTL finds each of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build the score, P and transpose buffers from flip-flops
# They are read and written every cycle at several ports, which no SRAM macro of the kit offers.
set_memory_limit 32768

# Keep the hardened blocks as black boxes
foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Aim inside the core period
# The wire estimate of synthesis misses up to 200 ps of placed delay on the tile's arithmetic,
# where it otherwise maps ripple adders with no slack to spare, so the tile's synthesis aims
# SYNTH_MARGIN_PS short of the period on top of the 30 ps of uncertainty.
set margin $::env(SYNTH_MARGIN_PS)
if {$margin > 0} {
  set_clock_uncertainty -setup [expr {30 + $margin}] [get_clocks core_clk]
}

# Gate the clocks of register words
# Most registers are words of 32 bits or more that load under one enable (score, P and
# transpose buffers, held operands), so a gate per word saves its multiplexers. The layout
# connects each inferred gate's test enable to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 32

# Keep the inner stages and the clock gating hints for the equivalence check
# Neither changes the netlist. The register policy and the clock gating above already make
# synthesis keep what the hints need.
synthesize -effort medium -stages $out/eqcheck_hints

# Write the netlist and the cell counts
write_netlist $out/synth.v
write_hints $out/eqcheck_hints
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
