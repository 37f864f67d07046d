# array.limits.toml: decoder array top limits from the specification

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic, as a ceiling of twice the 14,000-instance estimate
cells = 28000

# Functional mode clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

# Scan shift mode clocks
[[timing.clock]]
name           = ["core_clk", "reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Frame and reference inputs
[[timing.port]]
name     = ["frm_valid", "frm_data", "frm_last", "ref_valid", "ref_data", "ref_last"]
modes    = ["func"]
input_ns = [0.0, 0.47]

# Host outputs
[[timing.port]]
name      = ["host_valid", "host_data", "host_last"]
modes     = ["func"]
output_ns = [0.0, 0.64]

# Trace lanes
[[timing.port]]
name      = ["trc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]

# Register port
[[timing.port]]
name      = ["csr_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Static IR drop, the top's share of 3% per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Iteration throughput, 3,100 cycles at 6 elementary units
[[goal]]
figure = "iteration_work"
value  = "bench_iteration_cycles * bench_elementary_units"
max    = 19500

# Outline at RTL freeze, 935.28 x 319.68 um: two rows of four tiles, 12 um channels and the head strip
[[goal]]
figure = "die_area_um2"
max    = 299100
