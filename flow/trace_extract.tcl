# Extract a routed DEF with the kit's extraction rules, for comparison with other extractions

foreach name {DEF RULES SPEF_OUT} {
  if {![info exists ::env($name)]} {
    puts "trace: $name is not set"
    exit 2
  }
}
set platform $::env(PLATFORM_DIR)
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
read_def $::env(DEF)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF_OUT)
puts "trace: $::env(DEF) extracted with $::env(RULES) into $::env(SPEF_OUT)"
