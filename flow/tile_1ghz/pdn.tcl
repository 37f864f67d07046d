# ============================================================================
# pdn.tcl : tile power grid, 1.0 GHz grade
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the tile's supply pins. The array drops onto them with
# M7 straps of its own, in either orientation of the tile.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 2.700
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.800 -offset 5.400

# Channel straps
# Where the regular M5 pitch puts a channel's last pair in the row-free halo
# of the macro east of it, that pair meets no rail, and the channel's
# eastern rows drew their current over 5 um of M1 and M2 rail: 1.2% of drop
# at 1.0 GHz, the worst of the tile. Such a channel gets one more pair just
# west of the halo.
set strap_pitch  5.400
set strap_offset 2.700
set pair_width   [expr {0.120 + 0.072 + 0.120}]
foreach channel $channels {
  lassign $channel left right
  set halo_left [expr {$right - $halo}]
  set in_halo 0
  for {set k 0} {$core_left + $strap_offset - 0.060 + $k * $strap_pitch < $right} {incr k} {
    set pair_left [expr {$core_left + $strap_offset - 0.060 + $k * $strap_pitch}]
    if {$pair_left + $pair_width > $halo_left} {
      set in_halo 1
    }
  }
  if {$in_halo} {
    set offset [expr {$halo_left - 0.300 - $pair_width + 0.060 - $core_left}]
    add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch \
      -offset $offset -number_of_straps 1
    puts [format "pdn: channel pair at %.3f um" [expr {$core_left + $offset}]]
  }
}

# West edge pair
# The trace lane's port buffers gather in the rows under the western macro,
# next to the lane pins and 2 to 3 um from the first strap, which left them
# 0.77% of drop at 1.0 GHz. One more pair runs along the core's west edge.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 0.160 \
  -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM pins, horizontal on M4, reached from the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 1.080
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
