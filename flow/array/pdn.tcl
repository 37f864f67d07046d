# ============================================================================
# pdn.tcl : array power grid, M8/M9 mesh and M7 straps over the tiles
# ============================================================================

# Supply nets, tiles included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pairs over the tiles
# Sign-off's drop analysis draws each tile's whole current at the middle of
# its M6 supply pins. The M7 and M9 pairs (ground first) straddle the
# middle of every tile, so that the current meets an M7 strap at once and
# climbs to M9 through the M8 straps beside it. The column pitch holds 24
# strap pitches of 9.324 um.
set strap_pitch [expr {$column_pitch / 24}]
set tile_middle [expr {[lindex $column_x 0] + $tile_width / 2}]
set pair_offset [expr {fmod($tile_middle - 0.544 - $core_left, $strap_pitch)}]

# Core grid
# Rails and M5/M6 straps feed the array's own cells in the head strip, the
# spine and the east strip. M7 straps run over everything and take the
# tiles' M6 straps, which run east-west like M8 and would meet the mesh
# only by chance. M8 and M9 carry power alone and are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 2.700
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.800 -offset 5.400
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer M8 -width 1.200 -spacing 1.200 -pitch 5.400 -offset 2.700
add_pdn_stripe -grid core -layer M9 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset $pair_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches that keep the stacked vias of the thick layers at legal spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins meet the M7 straps above them. The halo keeps
# the core grid's M6 straps in the column gaps clear of the lane pins on the
# tiles' edges.
define_pdn_grid -name tiles -macro -cells {nbldpc_tile} -voltage_domains CORE -grid_over_pg_pins \
  -halo 1.080
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
