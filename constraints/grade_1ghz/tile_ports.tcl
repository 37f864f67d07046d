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
set spine_inputs [get_ports {rst_n frm_valid frm_cfg frm_last frm_data* res_grant vrd_valid vrd_capture}]
set_input_delay {*}$outside -max 250 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set spine_outputs [get_ports {frm_free res_request res_valid res_last res_data* cfg_status*}]
set_output_delay {*}$outside -max 250 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Trace lane
# The lane register of the next tile lies half a tile beyond the east edge.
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
