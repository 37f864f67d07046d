# ============================================================================
# tile_1ghz.toml : sign-off configuration of the tile's 1.0 GHz grade
# ============================================================================

include  = "signoff/tile.limits.toml"
design   = "designs/tile.json"
patience = 2

# The grade is built on the updated kit copy from its own netlist,
# synthesized with core_clk at 1.000 ns
[vars]
layout = "build/tile_1ghz/final/nbldpc_tile"
kit    = "build/kit/asap7"

[files]
synth = "build/tile_1ghz/synth/nbldpc_tile.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================================
# Updated kit
# ============================================================================

# Liberty and extraction rules of the updated copy. The pattern leaves out
# the second SIMPLE RVT file at FF, which is a link to the first.
[[corner]]
name = "SS"
lib  = ["$kit/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2[12]*.lib*"]
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["$kit/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2[12]*.lib*"]
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["$kit/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_FF_nldm_2[12]*.lib*"]
rcx  = "$kit/rcx_patterns.rules"

[platform]
lef = ["$kit/lef/asap7_tech_1x_201209.lef",
       "$kit/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$kit/gds/asap7sc7p5t_28_*_220121a.gds"]

# ============================================================================
# Modes
# ============================================================================

# core_clk at 1.000 ns in mode func. Mode shift is release 1.0's.
[[mode]]
name = "func"
sdc  = ["constraints/grade_1ghz/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Spine interface, registered in the array next to the tile. In mode func
# the strobes and the reset also carry the array's synchronized reset along
# the spine; mode shift keeps release 1.0's constraints.
[[timing.port]]
name     = ["frm_cfg", "frm_last", "frm_data", "vrd_capture"]
input_ns = [0.0, 0.25]

[[timing.port]]
name     = ["rst_n", "frm_valid", "res_grant", "vrd_valid"]
modes    = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name     = ["rst_n", "frm_valid", "res_grant", "vrd_valid"]
modes    = ["shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name      = ["frm_free", "res_request", "res_valid", "res_last", "res_data", "cfg_status"]
output_ns = [0.0, 0.25]

# Trace lane, half of the path between two lane registers at 1.000 ns
[[timing.port]]
name     = ["trc_west"]
input_ns = [0.0, 0.54]

[[timing.port]]
name      = ["trc_east"]
output_ns = [0.0, 0.54]

# Scan chains, 40% of the period each way
[[timing.port]]
name       = ["scan_in", "scan_out"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["frm_data[126]", "frm_data[127]", "frm_last"]
reason = "bits 127:126 of an inbound beat are always zero, and frm_last repeats the beat count that frame_load keeps for every frame"

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "sequencer"
text   = ["default: begin"]
reason = "state is reset to STATE_IDLE and only ever loaded with the three codes of state_t, so no input reaches the default arm"

# ============================================================================
# Power
# ============================================================================

# The workload runs at the grade's period, given ahead of the one that
# sign-off appends from the design file, whose clock is release 1.0's
[power]
workload = "test=workload +period_ns=1.000"

# ============================================================================
# Goals of the grade
# ============================================================================

# The limits give the longest period allowed; the grade runs at 1.000 ns
[[goal]]
figure = "period_ns"
max    = 1.0

# Time of one decoding iteration at the grade's clock
[[goal]]
figure = "iteration_time_ns"
value  = "bench_iteration_cycles * period_ns"
