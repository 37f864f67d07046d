# ============================================================================
# tile_ports.tcl : decoder tile port budgets of the 1.0 GHz grade, both modes
# ============================================================================

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Spine interface
# Every spine port meets a spine register of the array next to the tile.
# The strobes and the reset also carry the array's synchronized reset,
# which runs the length of the spine from the head strip, so they get the
# larger budget.
set spine_inputs [get_ports {frm_cfg frm_last frm_data* vrd_capture}]
set_input_delay {*}$outside -max 250 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set reset_gated_inputs [get_ports {rst_n frm_valid res_grant vrd_valid}]
set_input_delay {*}$outside -max 500 $reset_gated_inputs
set_input_delay {*}$outside -min 0 $reset_gated_inputs

set spine_outputs [get_ports {frm_free res_request res_valid res_last res_data* cfg_status*}]
set_output_delay {*}$outside -max 250 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Trace lane
# The lane register of the next tile lies half a tile beyond the east edge.
# At 1,000 ps the hop leaves each half 540 ps.
set_input_delay {*}$outside -max 540 [get_ports trc_west*]
set_input_delay {*}$outside -min 0 [get_ports trc_west*]
set_output_delay {*}$outside -max 540 [get_ports trc_east*]
set_output_delay {*}$outside -min 0 [get_ports trc_east*]

# Scan chains
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
