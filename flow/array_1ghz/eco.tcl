# ============================================================================
# eco.tcl : one timing ECO round on the routed array, 1.0 GHz grade
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $flow_root/common/geometry.tcl
source $flow_root/array/fences.tcl
source [file join $flow_root .. eco eco_procs.tcl]
run_hook session

# Round 1 starts from the routed array, later rounds from the last round's
set round $::env(ROUND)
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
run_hook constraints
set_propagated_clock [all_clocks]
set_max_transition 256 [current_design]

# Output hold margin
# Flat timing takes the mean clock arrival over the tiles' registers too,
# which at FF lies later than the array's own mean: host_data held by
# +19 ps here and missed by 12 ps flat in the first build with this stage.
# The ECO therefore holds the host and trace outputs 35 ps beyond their
# budget (a minimum output delay of -35 ps), in this session only; the
# constraints keep the budget. The reverse ready outputs hold by more than
# that already, and their setup is short, so they are left out.
set output_hold_margin -35
set_output_delay {*}[at_mean_arrival core_clk] -min $output_hold_margin \
  [get_ports {host_valid host_data* host_last trc_row0_out* trc_row1_out*}]

# Output setup margin
# At SS the flat run's mean lay 40 ps from the array's own on the output
# paths (ref_ready +19.1 ps here, -20.6 ps flat), so the outputs are
# repaired to budgets 40 ps longer, again in this session only.
set output_setup_margin 40
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {640 + $output_setup_margin}] \
  [get_ports {host_valid host_data* host_last frm_ready ref_ready}]
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {590 + $output_setup_margin}] \
  [get_ports {trc_row0_out* trc_row1_out*}]

set report_dir [file join $::env(BUILD_DIR) reports]
file mkdir $report_dir
set report  [open $report_dir/eco_$round.rpt w]
set changes [open $report_dir/changes_$round.rpt w]

# ----------------------------------------------------------------------------
# Timing of the routed array
# ----------------------------------------------------------------------------

# The estimates that the flow repairs against differ from the extracted
# wires by tens of picoseconds on the port paths, so the last repair works
# from an extraction of the routed array. The extraction drops the router's
# patches, so a round that changes nothing writes no database, and one
# that does writes it before any extraction.
extract_updated $platform_dir [stage_path eco_round$round spef]
puts $report "# Round $round, before"
set before [report_figures before $report]
report_setup_classes 0 $report
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -group_path_count 10 -format end
  report_checks -path_delay max -corner slow -fields {fanout capacitance slew}
}
puts $report $paths

set hold_floor [expr {min(max([dict get $before hold], 0.0), 10.0)}]
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0} {
  puts "eco: round $round, setup and hold met"
  close [open $report_dir/eco.met w]
  close $report
  close $changes
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set start_masters   [cell_masters]
set start_locations [cell_locations]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25
global_route -start_incremental

# Setup by sizes, flavours and buffers on the failing paths. A margin of
# 10 ps made the repair take back all it had done, so a round is repeated
# instead while an end fails.
puts [format "eco: round %d, repair_timing -setup sees %.1f ps at SS" $round [worst_slack -max -corner slow]]
repair_timing -setup -skip_pin_swap

# Hold keeps at least the routed array's own margin, up to the flow's 10 ps,
# with the output margin above and scan_en free so that the shift paths
# keep theirs
unset_case_analysis [get_ports scan_en]
set hold_seen [worst_slack -min -corner fast]
puts [format "eco: round %d, hold repair sees %.1f ps at FF against a floor of %.1f ps" $round $hold_seen $hold_floor]
if {$hold_seen < $hold_floor} {
  repair_timing -hold -hold_margin $hold_floor
}
set_case_analysis 0 [get_ports scan_en]
fence_new_cells

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells
# ----------------------------------------------------------------------------

puts $changes "# Array ECO, 1.0 GHz grade, round $round"
lassign [log_changes $start_masters $changes] added resized removed
set changed [lsort [concat $added $resized]]
set restored [restore_locations $start_locations]
puts "eco: round $round, $restored kept cells back on their routed sites"

# A cell swapped to another flavour keeps its outline and wires, but the
# incremental global route may drop those of its nets, so the detailed
# route runs after any change
set rewired $added
set masters [cell_masters]
foreach name $resized {
  if {![same_layout [dict get $start_masters $name] [dict get $masters $name]]} {
    lappend rewired $name
  }
}
place_changed $changed
if {[check_fences]} {
  error "eco: cells outside their fences"
}
set moved [moved_cells $start_locations]
puts $changes [format "%-28s %d" cells_moved [llength $moved]]
set nets [unroute_cells [concat $rewired $moved]]
puts "eco: round $round, $nets nets routed again"
global_connect
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc_$round.rpt -droute_end_iter 64
close $changes
close $report

save_stage eco
