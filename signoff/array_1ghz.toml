# ============================================================================
# array_1ghz.toml : sign-off configuration of the array's 1.0 GHz grade
# ============================================================================

include  = "signoff/array.limits.toml"
design   = "designs/array.json"
patience = 4

# The grade is built on the updated kit copy from its own netlist,
# synthesized with core_clk at 1.000 ns, around the grade's tile
[vars]
layout = "build/array_1ghz/final/nbldpc_array"
tile   = "build/tile_1ghz"
kit    = "build/kit/asap7"

[files]
synth = "build/array_1ghz/synth/nbldpc_array.v"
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
sdc  = ["constraints/grade_1ghz/array_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/array_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Reverse signals of the links, budgeted like the link they belong to
[[timing.port]]
name      = ["frm_ready", "ref_ready"]
output_ns = [0.0, 0.64]

[[timing.port]]
name     = ["host_ready"]
input_ns = [0.0, 0.47]

# Link, trace and register port budgets of mode func, kept in mode shift
[[timing.port]]
name     = ["frm_valid", "frm_data", "frm_last", "ref_valid", "ref_data", "ref_last"]
modes    = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name      = ["host_valid", "host_data", "host_last"]
modes     = ["shift"]
output_ns = [0.0, 0.64]

[[timing.port]]
name      = ["trc_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name      = ["csr_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan chains, 40% of the period of their clock each way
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

# The hardened tile of the grade, with its own LEF, GDS and timing views
[[macro]]
name   = "nbldpc_tile"
lef    = "$tile/abstract/nbldpc_tile.lef"
gds    = "$tile/final/nbldpc_tile.gds"
lib    = { slow = "$tile/abstract/nbldpc_tile_SS.lib", typical = "$tile/abstract/nbldpc_tile_TT.lib", fast = "$tile/abstract/nbldpc_tile_FF.lib" }
model  = ["rtl/tile/nbldpc_pkg.sv",
          "rtl/common/clock_gate.sv",
          "rtl/common/reset_sync.sv",
          "rtl/common/sram_128x64.sv",
          "rtl/common/sram_256x128.sv",
          "rtl/common/sync_2ff.sv",
          "rtl/tile/capture.sv",
          "rtl/tile/capture_output.sv",
          "rtl/tile/capture_queue.sv",
          "rtl/tile/capture_record.sv",
          "rtl/tile/cnu.sv",
          "rtl/tile/cnu_arbiter.sv",
          "rtl/tile/cnu_lane.sv",
          "rtl/tile/ecu.sv",
          "rtl/tile/frame_load.sv",
          "rtl/tile/gf_inverse.sv",
          "rtl/tile/gf_mult.sv",
          "rtl/tile/nbldpc_tile.sv",
          "rtl/tile/sequencer.sv",
          "rtl/tile/syndrome.sv",
          "rtl/tile/trace_stage.sv",
          "rtl/tile/vnu.sv",
          "rtl/tile/vnu_combine.sv"]

# ============================================================================
# Crossings
# ============================================================================

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift mode the scan muxes of the synchronizer flops pass around the release"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_front.request", "u_csr_core.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_front.write", "u_csr_front.address", "u_csr_front.write_data", "u_csr_core.read_data"]
reason = "the access and its read data are held while the request or acknowledge that qualifies them is high"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "sequencer"
text   = ["default: begin"]
reason = "state is reset to STATE_IDLE and only ever loaded with the three codes of state_t, so no input reaches the default arm"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "frm_data[120]", "frm_data[121]", "frm_data[122]", "frm_data[123]", "frm_data[124]", "frm_data[125]", "frm_data[126]", "frm_data[127]"]
reason = "bits 127:120 of a frame beat are ignored because the array merges the reference symbol there, and no register takes write data above bit 13"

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
