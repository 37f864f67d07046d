# ============================================================================
# route.tcl : tile global and detailed route, 1.0 GHz grade
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $flow_root/common/clock.tcl
source $flow_root/common/tracks.tcl
run_hook session

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
load_stage cts
run_hook constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6

# The macros stand on the placement grid, 12 to 18 nm off the M4 tracks,
# and the router finds no way into pins that lie between tracks. The M4
# tracks are laid again through the pins, macro by macro.
tracks_through_macro_pins M4

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M6 0.25

# The global route stops the stage where it leaves overflow, and names the
# crowded places in its congestion report
global_route -congestion_report_file [stage_path groute congestion.rpt]
estimate_parasitics -global_routing
report_stage groute

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# As in the tree stage, no buffer is taken out. Slew and load are mended
# again with scan_en free ahead of hold repair: mended after it, they undid
# 14 ps of hold at an input port.
repair_design
repair_timing -setup -skip_buffer_removal

# Hold is also repaired with scan_en free, so that the shift paths from each
# scan flop to the next get their buffers. Their setup is judged at the
# shift period, so setup repair keeps the functional mode.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
run_hook repair_timing_end

detailed_placement
check_placement -verbose
global_connect
global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc [stage_path route drc.rpt] -droute_end_iter 64
run_hook detailed_route_end

save_stage route
report_stage route
