# ============================================================================
# tile_func.sdc : decoder tile, functional mode of the 1.0 GHz grade
# ============================================================================

# core_clk
set core_period 1000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Mode
# scan_en is held low so that every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

source constraints/grade_1ghz/tile_ports.tcl
