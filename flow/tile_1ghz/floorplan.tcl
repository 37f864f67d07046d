# ============================================================================
# floorplan.tcl : tile floorplan and power grid, 1.0 GHz grade
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $flow_root/common/geometry.tcl
source $flow_root/scan.tcl
run_hook session

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_verilog $::env(NETLIST)
link_design nbldpc_tile

set faults {}
if {[read_sdc_checked $::env(SDC)]} {
  lappend faults "constraints that match nothing"
}
run_hook constraints

if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  lappend faults "unconstrained or unclocked paths"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core of 3902 sites by 558 rows, 1.4:1, for 52% utilization of the
# placed cells and macros
set core_width  210.708
set core_height 150.660
set margin      1.080
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left   $margin
set core_right  [expr {$margin + $core_width}]
set core_bottom $margin
set core_top    [expr {$margin + $core_height}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Halo kept free of rows on every side of a macro
set halo 1.080

# Band of 256x128 macros along the north edge. Each pair faces a shared
# channel with its pin edges: the western macro is mirrored (MY) so that its
# pins face east. Pairs stand back to back with no rows between them.
set band_pairs {
  u_chbuf0 u_chbuf1
  u_chbuf2 u_app
  u_c2v0   u_c2v1
}
set channel 20.0

set big [dict create]
foreach inst [macro_instances fakeram_256x128] {
  dict set big [wrapper_name $inst] $inst
}
set big_width  [macro_width fakeram_256x128]
set big_height [macro_height fakeram_256x128]

set band_bottom [snap_down_y [expr {$core_top - $big_height}]]
set x $core_left
set channels {}
foreach {west east} $band_pairs {
  place_macro_on_grid [dict get $big $west] $x $band_bottom MY
  set channel_left [expr {$x + $big_width}]
  set x [snap_up_x [expr {$channel_left + $channel}]]
  place_macro_on_grid [dict get $big $east] $x $band_bottom R0
  lappend channels [list $channel_left $x]
  set x [snap_up_x [expr {$x + $big_width}]]
}

# Forward memories at the east end of the logic band, stacked, pins west
# towards the check-node unit
set small_width  [macro_width fakeram7_128x64]
set small_height [macro_height fakeram7_128x64]
set forward_x    [snap_down_x [expr {$core_right - $small_width}]]
set forward_y    [snap_down_y [expr {($core_bottom + $band_bottom - 2 * $small_height) / 2}]]
set forward_bottom $forward_y
foreach inst [macro_instances fakeram7_128x64] {
  place_macro_on_grid $inst $forward_x $forward_y R0
  set forward_y [expr {$forward_y + $small_height}]
}

# Room for hold buffers at the pin edge of every macro. Fakeram pins need
# about 50 ps of hold at each corner, some five buffers an input, so global
# placement keeps a strip beside the pins free for repair to fill.
set hold_strip 3.0
foreach inst [concat [macro_instances fakeram_256x128] [macro_instances fakeram7_128x64]] {
  lassign [inst_box_um $inst] left bottom right top
  if {[pins_face_east $inst]} {
    set strip [list [expr {$right + $halo}] $bottom [expr {$right + $halo + $hold_strip}] $top]
  } else {
    set strip [list [expr {$left - $halo - $hold_strip}] $bottom [expr {$left - $halo}] $top]
  }
  create_blockage -region $strip -soft
}

foreach inst [concat [macro_instances fakeram_256x128] [macro_instances fakeram7_128x64]] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channel registers
# ----------------------------------------------------------------------------

# Each channel holds the request and read data registers of its pair, and
# the middle channel also the trace lane stage at the lane's height
set lane_flops [lane_registers trc_west]
set index 0
foreach {west east} $band_pairs channel $channels {
  lassign $channel left right
  set members [concat [wrapper_registers $west] [wrapper_registers $east]]
  if {$index == 1} {
    set members [concat $members $lane_flops]
  }
  register_region channel$index \
    [list [expr {$left + $halo}] $band_bottom [expr {$right - $halo}] $core_top] $members
  incr index
}

# The forward memories' registers stand in a strip west of them
set forward_left [expr {$forward_x - $halo}]
register_region forward \
  [list [expr {$forward_left - 12.0}] $forward_bottom $forward_left $forward_y] \
  [concat [wrapper_registers u_fwd0] [wrapper_registers u_fwd1]]

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

# Staggered taps keep every cell well within 30 um of one, also in the short
# rows beside the macros
tapcell -distance 12.5 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source $flow_root/tile_1ghz/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Trace lane on M6 at matching heights on the west and east edges, bit 0 at
# the bottom, centred on the macro band and clear of the M6 straps
set lane_bits 144
set lane_tracks [free_tracks M6 [expr {($band_bottom + $core_top) / 2}] $lane_bits 6]
for {set bit 0} {$bit < $lane_bits} {incr bit} {
  set y [lindex $lane_tracks $bit]
  place_pin -pin_name "trc_west\[$bit\]" -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "trc_east\[$bit\]" -layer M6 -location [list $die_width $y] -force_to_die_boundary
}

# Scan ports in chain order from west to east, each chain's input at the
# west quarter of its slice and its output at the east quarter
set chains 8
set slice [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice_left [expr {$core_left + $chain * $slice}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -force_to_die_boundary \
    -location [list [free_track M5 [expr {$slice_left + $slice / 4}]] 0]
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -force_to_die_boundary \
    -location [list [free_track M5 [expr {$slice_left + 3 * $slice / 4}]] 0]
}
place_pin -pin_name core_clk -layer M5 -force_to_die_boundary \
  -location [list [free_track M5 [expr {$core_left + $core_width / 2}]] 0]

# Spine interface on the south edge, in interface order and each bus in bit
# order, so that both rows of the array see the same order
set spine_ports {}
foreach name {frm_valid frm_cfg frm_last frm_data frm_free
              res_request res_grant res_valid res_last res_data
              vrd_valid vrd_capture cfg_status rst_n scan_en} {
  lappend spine_ports {*}[port_bits $name]
}
place_pins_in_order $spine_ports M5 bottom $core_left $core_right

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set bad_macros [check_macros]
if {$bad_macros} {
  lappend faults "$bad_macros illegal macro placements"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net grid not connected: $message"
  }
}
if {[llength $faults]} {
  error "floorplan: [join $faults {; }]"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap scan_en

run_hook floorplan_end
save_stage floorplan
report_design_area
