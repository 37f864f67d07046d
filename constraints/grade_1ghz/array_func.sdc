# ============================================================================
# array_func.sdc : decoder array, functional mode of the 1.0 GHz grade
# ============================================================================

# core_clk
set core_period 1000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
set reg_period 5000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# scan_en is held low so that every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

source constraints/array_ports.tcl
source constraints/grade_1ghz/array_crossings.tcl
