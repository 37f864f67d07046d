# ============================================================================
# tile_eco.tcl : tile re-closure on the updated kit, frozen database
# ============================================================================

set eco_dir   [file dirname [file normalize [info script]]]
set flow_root [file normalize [file join $eco_dir .. flow]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $eco_dir/eco_procs.tcl
run_hook session

# Frozen routed tile, its tree built
set ::clock_tree_built 1
read_db $::env(FROZEN_DB)
read_sdc $::env(SDC)
run_hook constraints
set_propagated_clock [all_clocks]

set out_dir $::env(OUT_DIR)
set report_dir [file join $::env(BUILD_DIR) reports]
file mkdir $out_dir $report_dir
set report [open $report_dir/eco.rpt w]
set changes [open $report_dir/changes.rpt w]

# ----------------------------------------------------------------------------
# Cells of the updated kit
# ----------------------------------------------------------------------------

# The copy no longer holds the banned cells, and repair also keeps to the
# platform's own list of cells that are not to be added
set dont_use [platform_dont_use $platform_dir]
set_dont_use $dont_use

set banned [read_cell_list $flow_root/banned_cells.txt]
puts $report "# Frozen tile on the updated kit"
count_banned $banned $report

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

extract_updated $platform_dir [stage_path before spef]
set before [report_figures before $report]
report_setup_classes 0 $report
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -group_path_count 10 -format end
  report_checks -path_delay max -corner slow -fields {fanout capacitance slew}
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -corner slow -violators
}
puts $report $paths
flush $report

# ----------------------------------------------------------------------------
# Repair by class
# ----------------------------------------------------------------------------

set frozen_masters   [cell_masters]
set frozen_locations [cell_locations]

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M6 0.25
remove_fillers
global_route -start_incremental

# Banned cells first, so that the repairs below time the cells that stay
set swapped [swap_banned $banned $dont_use]
puts "eco: $swapped banned cells swapped to LVT"

# Slew and load that the heavier wires break are mended at their drivers.
# The log gives what each repair sees. Slew repair works from its own wire
# estimates and rule of wire length: run on the array with no pin failing,
# it buffered 24 nets and cost 79 ps of setup. It therefore runs only where
# the extracted wires break a limit.
set slew_seen [sta::max_slew_violation_count]
set load_seen [sta::max_capacitance_violation_count]
puts "eco: slew repair sees $slew_seen slew and $load_seen load violations"
if {$slew_seen || $load_seen} {
  repair_design
}

# Setup by sizes and buffers on the failing paths. Logic is not rebuilt
# and no buffer of the frozen netlist is taken out, so that the netlist
# keeps to the frozen logic.
puts [format "eco: repair_timing -setup sees %.1f ps at SS" [worst_slack -max -corner slow]]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_last_gasp

# Hold stays at least where the frozen tile had it, up to the flow's own
# 10 ps margin, with scan_en free so that the shift paths are held as in
# the flow. The router's hold repair also pads ends that already meet that
# margin narrowly (342 buffers in the tile), so it runs only once an end
# has fallen under the floor.
set hold_floor [expr {min(max([dict get $before hold], 0.0), 10.0)}]
unset_case_analysis [get_ports scan_en]
set hold_seen [worst_slack -min -corner fast]
puts [format "eco: hold repair sees %.1f ps at FF against a floor of %.1f ps" $hold_seen $hold_floor]
if {$hold_seen < $hold_floor} {
  repair_timing -hold -hold_margin $hold_floor
}
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells
# ----------------------------------------------------------------------------

puts $changes "# Tile ECO on the updated kit"
lassign [log_changes $frozen_masters $changes] added resized removed
set changed [lsort [concat $added $resized]]
set restored [restore_locations $frozen_locations]
puts "eco: $restored kept cells back on their frozen sites"

# New cells, and resized ones whose outline changed, are wired again. A
# cell swapped to another flavour keeps its wires, but the incremental
# global route may drop those of its nets, so the detailed route runs
# after any change.
set rewired $added
set masters [cell_masters]
foreach name $resized {
  if {![same_layout [dict get $frozen_masters $name] [dict get $masters $name]]} {
    lappend rewired $name
  }
}

if {[llength $changed] || [llength $removed]} {
  place_changed $changed
  set moved [moved_cells $frozen_locations]
  puts $changes [format "%-28s %d" cells_moved [llength $moved]]
  foreach name $moved {
    puts $changes "  $name"
  }
  set nets [unroute_cells [concat $rewired $moved]]
  puts "eco: $nets nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64
} else {
  global_route -end_incremental
  close [open $report_dir/drc.rpt w]
}

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the layout is written first
write_db [stage_path final odb]
write_def $out_dir/nbldpc_tile.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/nbldpc_tile.v

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------

extract_updated $platform_dir $out_dir/nbldpc_tile.spef
puts $report "\n# ECO tile on the updated kit"
set banned_after [count_banned $banned $report]
set after [report_figures after $report]
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -group_path_count 10 -format end
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
}
puts $report $paths
close $report
close $changes

# The stage fails on a banned cell, a miss, or hold under its floor. The
# floor allows 0.5 ps for the wires that the router lays again.
set faults {}
if {$banned_after} {
  lappend faults "$banned_after banned cells"
}
if {[dict get $after setup] < 0 || [dict get $after slew_failing] || [dict get $after cap_failing]} {
  lappend faults "setup, slew or load still failing"
}
if {[dict get $after hold] < 0 || [dict get $after hold] < $hold_floor - 0.5} {
  lappend faults [format "hold %.1f ps under the floor of %.1f ps" [dict get $after hold] $hold_floor]
}
if {[llength $faults]} {
  error "eco: [join $faults {; }]"
}
