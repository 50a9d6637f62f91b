# Engine power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the core grid
# The band under the tiles has the tile's own grid up to M7. M8 and M9 span the whole die
# and carry the supply down into the band and into each tile's M7 pins.
define_pdn_grid -name engine_core -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.0
add_pdn_stripe -layer M6 -width 0.288 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -layer M7 -width 0.544 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -layer M8 -width 1.6 -spacing 3.2 -pitch 16.2 -offset 3.0
add_pdn_stripe -layer M9 -width 1.6 -spacing 8.0 -pitch 25.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
# Space the upper cuts out, since the default arrays break the V6 and V8 spacing rules.
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# Land the M8 straps on the tiles' M7 supply pins
define_pdn_grid -macro -name engine_tile -cells {nlb_tile} -halo 0
add_pdn_connect -layers {M7 M8}

# Join the SRAMs' M4 supply bars to the M5 straps above them
define_pdn_grid -macro -name engine_sram -cells {fakeram.*} -halo 0
add_pdn_connect -layers {M4 M5}

pdngen
