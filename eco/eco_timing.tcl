# ============================================================================
# eco_timing.tcl : one mode and corner of a routed level, updated kit
# ============================================================================

set eco_dir   [file dirname [file normalize [info script]]]
set flow_root [file normalize [file join $eco_dir .. flow]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $eco_dir/eco_procs.tcl
run_hook session

# One corner a session, so that no clock latency of another corner mixes in
set corner [lindex $corners 0]
set tag    [dict get $corner_tags $corner]
set mode   $::env(MODE)

set ::clock_tree_built 1
read_db $::env(DB)
read_sdc $::env(SDC)
run_hook constraints
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set setup [worst_slack -max -corner $corner]
set hold  [worst_slack -min -corner $corner]
lassign [worst_limit max_slew $corner] slew_pin slew slew_slack
lassign [worst_limit max_capacitance $corner] cap_pin cap cap_slack

set figures $::env(OUT_FILE)
file mkdir [file dirname $figures]
set handle [open $figures w]
foreach line [list \
    [format "%-20s %s"   state          $::env(STATE)] \
    [format "%-20s %s"   mode           $mode] \
    [format "%-20s %s"   corner         $tag] \
    [format "%-20s %.1f" setup_ws_ps    $setup] \
    [format "%-20s %.1f" setup_tns_ps   [total_negative_slack -max -corner $corner]] \
    [format "%-20s %.1f" hold_ws_ps     $hold] \
    [format "%-20s %.1f" hold_tns_ps    [total_negative_slack -min -corner $corner]] \
    [format "%-20s %.1f" slew_ps        $slew] \
    [format "%-20s %s"   slew_pin       $slew_pin] \
    [format "%-20s %d"   slew_failing   [sta::max_slew_violation_count]] \
    [format "%-20s %.2f" cap_ff         $cap] \
    [format "%-20s %s"   cap_pin        $cap_pin] \
    [format "%-20s %d"   cap_failing    [sta::max_capacitance_violation_count]]] {
  puts "eco timing: $line"
  puts $handle $line
}
close $handle

set paths [file rootname $figures].paths
report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $paths
report_checks -path_delay max -corner $corner -fields {fanout capacitance slew} >> $paths
report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $paths
report_checks -path_delay min -corner $corner -fields {fanout capacitance slew} >> $paths
report_check_types -max_slew -max_capacitance -corner $corner >> $paths
