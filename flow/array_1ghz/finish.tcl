# ============================================================================
# finish.tcl : array fill and final database, 1.0 GHz grade
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $flow_root/common/geometry.tcl
source $flow_root/common/clock.tcl
run_hook session

set ::clock_tree_built 1
load_stage eco
run_hook constraints
set_propagated_clock [all_clocks]

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers of each threshold voltage in every gap of every row, so
# that implants stay continuous. The taps stay.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first
write_db [stage_path final odb]
write_def $out_dir/nbldpc_array.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/nbldpc_array.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# The tiles' own wires are in their timing views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/nbldpc_array.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/nbldpc_array.spef
}
report_clock_tree core_clk
report_clock_tree reg_clk
report_block_clocks core_clk
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage final
