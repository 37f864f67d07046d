# ============================================================================
# route.tcl : array global route, repair and detailed route
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $flow_root/common/geometry.tcl
source $flow_root/common/clock.tcl
source $flow_root/array/fences.tcl
run_hook session

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
load_stage cts
run_hook constraints
set_propagated_clock [all_clocks]

# Repairs keep a fifth of the cells' 320 ps slew limit in hand, for the
# wire that the routes in the spine add to the estimates
set_max_transition 256 [current_design]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7, over the tiles on M7 alone; M8 and M9 carry power
set_routing_layers -signal M2-M7 -clock M4-M7

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25

# The global route stops the stage where it leaves overflow, and names the
# crowded places in its congestion report
global_route -congestion_report_file [stage_path groute congestion.rpt]
estimate_parasitics -global_routing
report_stage groute

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Slew and load were repaired on the placement with a margin, and the
# global routes leave them within their limits. A second repair_design here
# would buffer thousands of nets into and over the tiles against crosstalk,
# which no limit asks for, past the array's instance budget and into the
# spine's tracks.
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_timing -setup

# Hold is also repaired with scan_en free, so that the shift paths from each
# scan flop to the next get their buffers. Their setup is judged at the
# shift period, so setup repair keeps the functional mode.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
fence_new_cells
run_hook repair_timing_end

detailed_placement
check_placement -verbose
if {[check_fences]} {
  error "route: cells outside their fences"
}
global_connect
global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc [stage_path route drc.rpt] -droute_end_iter 64
run_hook detailed_route_end

save_stage route
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage route
