# ============================================================================
# output_ports.tcl : a buffer of its own for each shared output port
# ============================================================================

# An output port whose net also feeds cells inside the level (a scan chain
# ending on a register that drives logic too) gets a buffer between the
# port and the rest of its net. The inner loads then stay on the driver's
# net and do not pass through the port's buffer, and the port's wire is
# timed as a path of its own.
proc buffer_shared_outputs {cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count  0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set inner_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr inner_loads
      }
    }
    if {!$inner_loads} {
      continue
    }
    # The port keeps its net, whose name the netlist and the parasitics
    # must agree on, and the driver and inner loads move to a new one
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    set inner_net [odb::dbNet_create $block inner_net_$name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "ports: $count shared outputs buffered apart"
}
