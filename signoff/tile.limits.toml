# tile.limits.toml: decoder tile limits from the specification

kind = "block"
kit  = "asap7"

# Planned size, as a ceiling of twice the 28,000-instance estimate
cells = 56000

# core_clk, functional mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

# core_clk, scan shift mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Static IR drop, the tile's share of 3% per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# SRAM power estimates
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_128x64 = 1.5 }

# Iteration throughput, 3,100 cycles at 6 elementary units
[[goal]]
figure = "iteration_work"
value  = "bench_iteration_cycles * bench_elementary_units"
max    = 19500

# Outline at RTL freeze, 212.87 x 152.82 um for 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 32600
