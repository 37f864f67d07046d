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
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    set port_net [odb::dbNet_create $block port_net_$name]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "ports: $count shared outputs buffered apart"
}
