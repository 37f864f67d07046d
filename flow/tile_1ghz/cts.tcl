# ============================================================================
# cts.tcl : tile clock tree and repair, 1.0 GHz grade
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/common/procs.tcl
source $flow_root/common/platform.tcl
source $flow_root/common/geometry.tcl
source $flow_root/common/clock.tcl
source $flow_root/common/ports.tcl
source $flow_root/common/output_ports.tcl
run_hook session

load_stage place
run_hook constraints

set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Macro spacing
# ----------------------------------------------------------------------------

# Macros whose M4 obstructions face each other need 72 nm between them (the
# wide-metal spacing), and abutted ones break it at the pins next to the
# shared edge. Back-to-back pairs stood 20 nm apart and the forward memories
# abutted, so the eastern macro of each pair moves one site east and the
# upper forward memory one row north. The M4 supply pins run east-west
# under the M5 straps, so their vias stay in x and follow a move in y.
set macro_moves {
  u_chbuf2.u_ram 0.054 0
  u_c2v0.u_ram   0.054 0
  u_fwd1.u_ram   0     0.270
}
set block [ord::get_db_block]
foreach {name dx dy} $macro_moves {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set dx   [um_to_dbu $dx]
  set dy   [um_to_dbu $dy]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach via [$swire getWires] {
        if {!$dy || ![$via isVia] || [$via getBlockVia] eq "NULL" ||
            [[[$via getBlockVia] getBottomLayer] getName] ne "M4"} {
          continue
        }
        lassign [$via getViaXY] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set type [$via getWireShapeType]
        set block_via [$via getBlockVia]
        odb::dbSBox_destroy $via
        odb::dbSBox_create $swire $block_via $x [expr {$y + $dy}] $type
      }
    }
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Scan stitching and repair leave some ports on logic directly. Each gets a
# buffer of its own, so that the port's load and drive stay apart from it.
# An output that shares its net with inner loads gets its buffer on the
# port's side, so that the inner loads keep the driver's net.
buffer_shared_outputs BUFx2_ASAP7_75t_R
buffer_bare_ports BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is that of M2; the trunks go on M5.
set_wire_rc -clock -layer M5

# The SRAM clock pins are sinks of the register tree, each behind a leaf
# buffer of its own, and the lane clock gates get subtrees balanced against
# the free branches. Limits that only the tree builder knows come from the
# hooks.
set ::clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {*}$::clock_tree_options
run_hook clock_tree_end

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree core_clk
report_macro_clocks core_clk

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Both corners are loaded, so setup is repaired at SS and hold at FF in one
# pass. The SRAM inputs need about 50 ps of hold, which the strips left
# beside their pins take.
# Setup repair takes out no buffer, since at 1.000 ns it took the port
# buffer of vrd_valid and left the port on logic
repair_timing -setup -skip_buffer_removal

# Hold is also repaired with scan_en free, so that the shift paths from each
# scan flop to the next get their buffers. Their setup is judged at the
# shift period, so setup repair keeps the functional mode. Hold repair sized
# an inverter of the scan_en tree down to 535 ps of slew, which the
# functional mode, where scan_en is constant, never repairs, so slew and
# load are mended while scan_en is still free.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
repair_design
set_case_analysis 0 [get_ports scan_en]
run_hook repair_timing_end

detailed_placement
check_placement -verbose
optimize_mirroring
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage cts
estimate_parasitics -placement
report_stage cts
