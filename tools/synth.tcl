# ============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ============================================================================

# Arguments
array set option {-threads 8 -blackbox {} -resets {} -banned flow/banned_cells.txt -platform {}}
array set option $argv
foreach key {-top -files -sdc -out} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key is missing"
    }
}
set top $option(-top)
set out $option(-out)
file mkdir $out/reports
set_thread_count $option(-threads)

# Libraries at SS, from the installed platform or from the folder that
# -platform names (the updated kit copy)
# Every flavour is offered and the macros come last, since the first file sets
# the units.
set platform_dir $option(-platform)
if {$platform_dir eq ""} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Barred cells
# The kit update removes the banned SLVT cells, so they are barred from the
# first synthesis on. Flops without a scan twin are barred because the flow
# swaps every flop for a scan flop after the floorplan, and the scan flops
# themselves come only from that swap. The set-reset flop has no twin either
# but stays for the reset synchronizers, which are kept out of the chains.
set barred {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}
set handle [open $option(-banned)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend barred $line
    }
}
close $handle
set_dont_use -quiet $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers
# Registers keep their names and are neither merged nor dropped when constant,
# so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
if {[llength $option(-resets)]} {
    set_reset_inputs $option(-resets)
}

# Sources
set handle [open $option(-files)]
set files [string trim [read $handle]]
close $handle
foreach module $option(-blackbox) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$files

# Constraints
read_sdc -read_dir /opt/signoff $option(-sdc)

# Synthesis
synthesize -stages $out/stages

# Reports
report_results > $out/reports/results.rpt
report_cell_usage > $out/reports/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out/reports/paths.rpt
report_wns -max > $out/reports/wns.rpt
report_tns -max > $out/reports/tns.rpt
report_results

write_netlist $out/$top.v
