# ============================================================================
# floorplan.tcl : array outline, tiles, head strip, spine and pins
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $flow_root/common/geometry.tcl
source $flow_root/scan.tcl
source $flow_root/common/tracks.tcl
source $flow_root/array/fences.tcl
run_hook session

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_verilog $::env(NETLIST)
link_design nbldpc_array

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

# Columns of tiles are about 10.8 um apart and the rows 11.88 um, both under
# the 12 um limit. The head strip west of column 0 holds the interface
# logic, and a narrow strip at the east end the east trace registers.
# Column positions are multiples of 0.432 um, which keeps the tiles' M5
# pins on the array's tracks.
set tile_width  [macro_width nbldpc_tile]
set tile_height [macro_height nbldpc_tile]
set margin      1.080
set head        40.500
set east        8.100
set column_gap  10.800
set spine       11.880
set columns     4
set halo        1.080

set column_pitch [expr {ceil(($tile_width + $column_gap) / 0.432 - 1e-6) * 0.432}]
set first_column [expr {ceil(($margin + $head) / 0.432 - 1e-6) * 0.432}]
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x [expr {$first_column + $column * $column_pitch}]
}
set core_width  [expr {[lindex $column_x end] + $tile_width + $east - $margin}]
set core_height [expr {2 * $tile_height + $spine}]
set core_width  [expr {ceil($core_width / 0.432 - 1e-6) * 0.432}]
set core_height [expr {ceil($core_height / 0.270 - 1e-6) * 0.270}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tiles 0 to 3 form the northern row (R0) and 4 to 7 the southern row (MX),
# column 0 in the west, so that both rows face the spine
set spine_bottom [snap_up_y [expr {$core_bottom + $tile_height}]]
set spine_top    [expr {$spine_bottom + $spine}]
set tiles [macro_instances nbldpc_tile]
if {[llength $tiles] != 2 * $columns} {
  error "floorplan: [llength $tiles] tiles"
}
foreach inst $tiles {
  regexp {(\d+)$} [wrapper_name $inst] -> index
  set column [expr {$index % $columns}]
  if {$index < $columns} {
    place_macro_on_grid $inst [lindex $column_x $column] $spine_top R0
  } else {
    place_macro_on_grid $inst [lindex $column_x $column] $core_bottom MX
  }
  $inst setPlacementStatus FIRM
}

# The gaps between tiles of a row are for the array's wires. Global
# placement keeps out of them, repair may put repeaters there.
for {set column 1} {$column < $columns} {incr column} {
  set left  [expr {[lindex $column_x [expr {$column - 1}]] + $tile_width}]
  set right [lindex $column_x $column]
  create_blockage -region [list $left $core_bottom $right $spine_bottom] -soft
  create_blockage -region [list $left $spine_top $right $core_top] -soft
}

# ----------------------------------------------------------------------------
# Unit fences
# ----------------------------------------------------------------------------

# Interface logic in the head strip, each column's spine stage in the
# column's segment of the spine and the east trace registers in the east
# strip. The fences hold through repair and legalization, so that no unit
# spreads into a neighbouring column and adds wires to the spine.
set patterns [list east {u_trace_east*}]
for {set column 0} {$column < $columns} {incr column} {
  lappend patterns spine$column [list "u_spine$column.*" "u_spine$column/*"]
}
set groups [unit_groups $patterns head $columns]
set column0_left [lindex $column_x 0]
set last_right [expr {[lindex $column_x end] + $tile_width}]
create_fence head [list $core_left $core_bottom [expr {$column0_left - $halo}] $core_top] \
  [dict get $groups head]
create_fence east [list [expr {$last_right + $halo}] $core_bottom $core_right $core_top] \
  [dict get $groups east]

# Spine segments reach half the planned gap into each column gap, and the
# end segments reach the head and east fences
for {set column 0} {$column < $columns} {incr column} {
  set left  [expr {[lindex $column_x $column] - $column_gap / 2}]
  set right [expr {[lindex $column_x $column] + $tile_width + $column_gap / 2}]
  if {$column == 0} {
    set left [expr {$column0_left - $halo}]
  }
  if {$column == $columns - 1} {
    set right [expr {$last_right + $halo}]
  }
  create_fence spine$column [list $left [expr {$spine_bottom + $halo}] $right [expr {$spine_top - $halo}]] \
    [dict get $groups spine$column]
}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

# Staggered taps keep every cell well within 30 um of one
tapcell -distance 12.5 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source $flow_root/array/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Trace lanes on M6 at the tiles' lane heights, entering on the west edge
# and leaving on the east edge. The tiles' lane pins follow the tiles' own
# tracks, which the array's rows and mirrored tiles put off the array's M6
# tracks, so these are laid again through them. The pin placer snaps to the
# layer's first run of tracks alone, so the lane pins are drawn here, each
# on the track of its tile pin.
tracks_through_macro_pins M6
proc lane_pin {name left right y} {
  set layer [[ord::get_db_tech] findLayer M6]
  set half  [expr {[$layer getWidth] / 2}]
  set bpin  [odb::dbBPin_create [[ord::get_db_block] findBTerm $name]]
  odb::dbBox_create $bpin $layer $left [expr {$y - $half}] $right [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
}
# 70 nm meets the layer's minimum area at its minimum width
set pin_length [um_to_dbu 0.070]
set die_right  [[[ord::get_db_block] getDieArea] xMax]
set lane_rows {trc_row0 0 trc_row1 4}
foreach {lane tile_index} $lane_rows {
  set tile [lindex $tiles $tile_index]
  set bit 0
  foreach in_port [port_bits ${lane}_in] out_port [port_bits ${lane}_out] {
    set y [um_to_dbu [lindex [block_pin_centre $tile "trc_west\[$bit\]"] 1]]
    incr bit
    lane_pin $in_port 0 $pin_length $y
    lane_pin $out_port [expr {$die_right - $pin_length}] $die_right $y
  }
}

# Scan ports of chain k at the mouth of the gap west of tile k (the head
# strip for column 0), on the north edge for the northern row and the south
# edge for the southern row, since each chain passes through its tile. The
# gap's rows take the ports' buffers and hold cells beside the pins, and
# the tile's scan input lies at its west end. Chain 8 stays with the
# register port.
foreach inst $tiles {
  regexp {(\d+)$} [wrapper_name $inst] -> index
  set column [expr {$index % $columns}]
  set edge [expr {$index < $columns ? "top" : "bottom"}]
  set west_edge [expr {[lindex $column_x 0] - $column_gap}]
  if {$column} {
    set west_edge [expr {[lindex $column_x [expr {$column - 1}]] + $tile_width}]
  }
  set centre [expr {([lindex $column_x $column] + $west_edge) / 2}]
  place_pins_in_order [list "scan_in\[$index\]" "scan_out\[$index\]"] M5 $edge \
    [expr {$centre - 2.0}] [expr {$centre + 2.0}]
}

# core_clk enters at the spine, the rest of the interface around it
place_pin -pin_name core_clk -layer M4 -force_to_die_boundary \
  -location [list 0 [free_track M4 [expr {($spine_bottom + $spine_top) / 2}]]]
set west_ports {}
foreach name {frm_valid frm_data frm_last frm_ready ref_valid ref_data ref_last ref_ready
              host_valid host_data host_last host_ready reg_clk core_rst_n reg_rst_n
              csr_req csr_write csr_addr csr_wdata csr_ack csr_rdata scan_en} {
  lappend west_ports {*}[port_bits $name]
}
lappend west_ports "scan_in\[8\]" "scan_out\[8\]"
place_pins_in_order $west_ports M4 left $core_bottom $core_top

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
