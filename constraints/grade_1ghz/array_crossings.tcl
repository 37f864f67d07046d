# ============================================================================
# array_crossings.tcl : decoder array clock crossings and resets, 1.0 GHz grade
# ============================================================================

# Register port handshake
# The request and acknowledge cross through two-flop synchronizers while
# address, write data and read data are held, so the crossing is bounded to one
# core_clk period and not timed against either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The clocks are asynchronous, so a hold check between them has no edge to
# hold against. The synchronizers take the metastability instead.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Resets
# Both resets are asserted asynchronously at the synchronizers and at the gated
# link outputs, so they are bounded to one core_clk period from the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]

# Release is taken through the synchronizers on a clock edge, so there is no
# hold relation to the asynchronous pin.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
