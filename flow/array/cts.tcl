# ============================================================================
# cts.tcl : array clock tree, post-tree repair and legalization
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $flow_root/common/geometry.tcl
source $flow_root/common/clock.tcl
source $flow_root/common/ports.tcl
source $flow_root/scan.tcl
source $flow_root/array/fences.tcl
run_hook session

load_stage place
run_hook constraints

# Repairs keep a fifth of the cells' 320 ps slew limit in hand, for the
# wire that the routes in the spine add to the estimates
set_max_transition 256 [current_design]

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Scan stitching and repair leave some ports on logic directly. Each gets a
# buffer of its own, so that the port's load and drive stay apart from it.
# The scan output ports lie beyond a tile, so the nets of their buffers are
# long and are repaired for slew like the rest.
buffer_bare_ports BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design -cap_margin 20
fence_new_cells

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is that of M2; the trunks go on M5.
set_wire_rc -clock -layer M5

# core_clk enters at the spine on the west edge. The tree builder gives each
# column one tap in the spine between its facing tiles, which drives both
# tiles' clock pins, and balances the array's own registers against the
# insertion delay that the tile's timing view gives. reg_clk gets a small
# tree of its own. The fences are lifted for the tree and set up again
# after it.
set fences [lift_fences]
set ::clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {*}$::clock_tree_options
run_hook clock_tree_end

# The tree builder may give each tile of a column its own leaf. The southern
# tile then joins its northern neighbour's leaf, so that one tap in the
# spine clocks the column, and the leaf left without a load goes.
set columns {}
foreach inst [macro_instances nbldpc_tile] {
  dict lappend columns [lindex [$inst getLocation] 0] [$inst findITerm core_clk]
}
dict for {x pins} $columns {
  lassign $pins north south
  set tap [$north getNet]
  set leaf [$south getNet]
  if {$leaf eq $tap} {
    continue
  }
  $south disconnect
  $south connect $tap
  if {[llength [$leaf getITerms]] == 1} {
    set buffer [[lindex [$leaf getITerms] 0] getInst]
    puts "clock: [$buffer getName] removed, [[$south getInst] getName] on [$tap getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
  }
}

# ----------------------------------------------------------------------------
# Reset register
# ----------------------------------------------------------------------------

# The synchronized core reset runs the length of the spine in one cycle, to
# the reset pins and reset-gated strobes of the east columns' tiles. Its
# register takes its clock one level up its branch of the tree and so
# launches the reset early. Two levels (about 100 ps) put it 79.5 ps from
# the mean arrival of the port registers, over sign-off's port-skew limit
# of 5% of the period, because it also gates frm_ready, ref_ready and
# host_valid. Its nearest loads in the head strip hold by over 30 ps at FF.
set driver [net_driver [[[[ord::get_db_block] findInst u_tile0] findITerm rst_n] getNet]]
while {[is_buffer [$driver getInst]]} {
  set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
}
set reset_register [$driver getInst]
set clock_pin [$reset_register findITerm CLK]
for {set level 0} {$level < 1} {incr level} {
  set leaf [$clock_pin getNet]
  set buffer [[net_driver $leaf] getInst]
  $clock_pin disconnect
  $clock_pin connect [[$buffer findITerm A] getNet]
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
  }
}
puts "clock: [$reset_register getName] on [[$clock_pin getNet] getName]"

restore_fences $fences
fence_new_cells

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_transition 256 [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree core_clk
report_clock_tree reg_clk
report_block_clocks core_clk

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Both corners are loaded, so setup is repaired at SS and hold at FF in one
# pass
repair_timing -setup

# Hold is also repaired with scan_en free, so that the shift paths from each
# scan flop to the next get their buffers. Their setup is judged at the
# shift period, so setup repair keeps the functional mode.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
fence_new_cells
run_hook repair_timing_end

detailed_placement
check_placement -verbose
optimize_mirroring
if {[check_fences]} {
  error "cts: cells outside their fences"
}
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage cts
estimate_parasitics -placement
report_stage cts
