# Tile power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the core grid
# M1 and M2 rails follow the rows, M5 and M6 straps carry the current across the tile, and
# the M7 straps are the tile's supply pins, which the engine's M8 straps land on. The SRAMs
# draw their current through the M5 to M6 vias above them, so both layers are twice as dense
# as the cells alone need, and the M7 pins stand every 5.4 um.
define_pdn_grid -name tile_core -pins M7
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 1.0
add_pdn_stripe -layer M6 -width 0.288 -spacing 1.2 -pitch 5.4 -offset 2.0
add_pdn_stripe -layer M7 -width 0.544 -spacing 2.0 -pitch 5.4 -offset 1.6 -extend_to_boundary
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
# Space the M6 to M7 cuts out, since the default array breaks the V6 spacing rule.
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 supply bars to the M5 straps above them
define_pdn_grid -macro -name tile_sram -cells {fakeram.*} -halo 0
add_pdn_connect -layers {M4 M5}

pdngen
