# ============================================================================
# place.tcl : array placement around the tile abstracts, scan and repair
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $flow_root/common/geometry.tcl
source $flow_root/scan.tcl
source $flow_root/array/fences.tcl
run_hook session

load_stage floorplan
run_hook constraints

# Repairs keep a fifth of the cells' 320 ps slew limit in hand, for the
# wire that the routes in the spine add to the estimates
set_max_transition 256 [current_design]

# scan_en is left free, so that timing and hold repair see the shift paths
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The fences hold every unit, so the placer's own buffering is left out:
# its buffers would join no fence and find no room outside them.
global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0
run_hook global_placement_end

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain k runs from scan_in[k] through tile k's eight chains, which the
# netlist joins, and then through the array's own segment k to scan_out[k].
# The segment follows the tile so that the tile's scan input stays on the
# port, as in the RTL. Segment k holds the tile's half of its column's spine
# stage (and of the east strip for the east column) and a share of the head
# strip that evens out the chains. It runs from the tile's scan output
# through its head share, nearest first, and back along the spine to end on
# the flop nearest scan_out[k]. The path from that flop to the port is the
# segment's only one in functional mode, and stays short.
set columns 4
set tiles [expr {2 * $columns}]
set core_flops [scan_flops core_clk]
set own [dict create]
set head {}
foreach inst $core_flops {
  set group [$inst getGroup]
  set unit [expr {$group eq "NULL" ? "head" : [$group getName]}]
  if {[regexp {^spine(\d+)$} $unit -> column]} {
    dict lappend own $column $inst
  } elseif {$unit eq "east"} {
    dict lappend own [expr {$columns - 1}] $inst
  } else {
    lappend head $inst
  }
}
set shares [dict create]
for {set column 0} {$column < $columns} {incr column} {
  lassign [split_even [sort_by_y [dict get $own $column]] 2] south north
  dict set shares $column $north
  dict set shares [expr {$column + $columns}] $south
}

# Head shares: the southern chains from the bottom of the strip up, the
# northern ones from the top down
set target [expr {[llength $core_flops] / $tiles}]
set head [sort_by_y $head]
set lengths {}
for {set index 0} {$index < $tiles} {incr index} {
  set tile [expr {$index < $columns ? $index + $columns : $tiles - 1 - $index}]
  if {$index == $tiles - 1} {
    set count [llength $head]
  } else {
    set count [expr {max(0, $target - [llength [dict get $shares $tile]])}]
  }
  if {$index < $columns} {
    set part [lrange $head 0 [expr {$count - 1}]]
    set head [lrange $head $count end]
  } else {
    set part [lrange $head end-[expr {$count - 1}] end]
    set head [lrange $head 0 end-$count]
  }
  set start [[[[ord::get_db_block] findInst u_tile$tile] findITerm "scan_out\[7\]"] getBBox]
  set port [[[ord::get_db_block] findBTerm "scan_out\[$tile\]"] getBBox]
  set order [finish_order [concat \
    [nearest_order $part [$start xMin] [$start yMin]] \
    [lreverse [nearest_order [dict get $shares $tile] [$port xMin] [$port yMin]]]]]
  connect_chain [list u_tile$tile "scan_out\[7\]"] "scan_out\[$tile\]" $order
  dict set lengths $tile [llength $order]
}
puts "scan: core_clk segments of [join [lmap tile [lsort -integer [dict keys $lengths]] {dict get $lengths $tile}] {, }] flops"

# Chain 8 holds the register port's own flops on reg_clk
scan_stitch reg_clk [list [list "scan_in\[8\]" "scan_out\[8\]"]]

global_placement -timing_driven -incremental -density 0.60 -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -cap_margin 20
fence_new_cells
run_hook repair_design_end

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
fence_new_cells
run_hook repair_timing_end

detailed_placement
check_placement -verbose
optimize_mirroring
if {[check_fences]} {
  error "place: cells outside their fences"
}
report_spine_crossings

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage place
estimate_parasitics -placement
report_stage place
