# ============================================================================
# paths.tcl : worst setup and hold endpoints of a stage, for path classes
# ============================================================================

# Reads the stage named by STAGE from BUILD_DIR with the functional
# constraints and propagated clocks, and writes one line per endpoint of the
# worst setup paths at SS and hold paths at FF to BUILD_DIR/STAGE.paths:
#   check slack_ps startpoint endpoint
# scripts/path_classes.py groups the lines by unit. SPEF, where set, gives
# the extracted wires of the final stage.

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
run_hook session

set stage $::env(STAGE)
load_stage $stage
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$stage ne "floorplan" && $stage ne "place"} {
  set_propagated_clock [all_clocks]
}
# The final stage is read with its extracted wires, earlier ones with the
# placement estimates
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 500}]
set handle [open [stage_path $stage paths] w]
foreach {check corner} {max slow min fast} {
  set paths [find_timing_paths -path_delay $check -corner $corner \
    -group_path_count $count -endpoint_path_count 1 -slack_max 1e9]
  foreach path $paths {
    set slack [expr {[get_property $path slack]}]
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    puts $handle [format "%s %.1f %s %s" [expr {$check eq "max" ? "setup" : "hold"}] $slack $from $to]
  }
}
close $handle
puts "paths: [stage_path $stage paths]"
