# ============================================================================
# eco_procs.tcl : helpers of the kit update ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

proc read_cell_list {path} {
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $handle
  return $names
}

# Patterns of DONT_USE_CELLS in the platform's config.mk
proc platform_dont_use {platform_dir} {
  set patterns {}
  set handle [open $platform_dir/config.mk]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?\??=\s*(.*)$} $line -> value]} {
      lappend patterns {*}[regexp -all -inline {\S+} $value]
    }
  }
  close $handle
  if {![llength $patterns]} {
    error "eco: no DONT_USE_CELLS in $platform_dir/config.mk"
  }
  return $patterns
}

# Standard cells by name and master, macros, taps and fill aside
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    dict set masters [$inst getName] [$master getName]
  }
  return $masters
}

proc cell_locations {} {
  set locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![is_physical_only [$inst getMaster]]} {
      dict set locations [$inst getName] [$inst getLocation]
    }
  }
  return $locations
}

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

# Instances whose master is on the list, counted by query of the database
# and written out by master. The count is returned, zero included.
proc count_banned {banned handle} {
  set found [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $banned $name] >= 0} {
      dict incr found $name
      incr total
    }
  }
  puts $handle [format "%-28s %d" banned_listed [llength $banned]]
  puts $handle [format "%-28s %d" banned_instances $total]
  dict for {name count} $found {
    puts $handle [format "  %-40s %d" $name $count]
  }
  return $total
}

# Each banned cell becomes the LVT cell of the same function: the same
# drive where repair may use it, else the smallest drive that it may. The
# flavours share outline and pins, so a cell of the same drive keeps its
# site and its wires. The platform's list bars scan flops and clock gates
# as a whole, which the design places on purpose, so such a cell keeps its
# drive in LVT.
proc swap_banned {banned dont_use} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $banned $name] < 0} {
      continue
    }
    if {![regexp {^(.+?)(x[0-9p]+)_ASAP7_75t_SL$} $name -> function drive]} {
      error "eco: no function and drive in $name of [$inst getName]"
    }
    set choices {}
    foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_L] {
      set cell_name [get_name $cell]
      if {![regexp "^${function}x\[0-9p\]+_ASAP7_75t_L\$" $cell_name] || [is_dont_use $cell_name $dont_use]} {
        continue
      }
      set rank [expr {$cell_name eq "${function}${drive}_ASAP7_75t_L" ? -1 : [get_property $cell area]}]
      lappend choices [list $rank $cell_name]
    }
    if {![llength $choices] && [llength [get_lib_cells -quiet */${function}${drive}_ASAP7_75t_L]]} {
      lappend choices [list -1 ${function}${drive}_ASAP7_75t_L]
    }
    if {![llength $choices]} {
      error "eco: no LVT cell for [$inst getName] ($name)"
    }
    set target [lindex [lsort -real -index 0 $choices] 0 1]
    $inst swapMaster [[ord::get_db] findMaster $target]
    puts "eco: [$inst getName] $name -> $target"
    incr swapped
  }
  return $swapped
}

proc is_dont_use {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Whether two masters differ only in flavour, and so in nothing drawn
proc same_layout {master other} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} base
  regsub {_ASAP7_75t_[A-Z]+$} $other {} other_base
  return [expr {$base eq $other_base}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction with the rules of the updated kit, read back for every corner
proc extract_updated {platform_dir spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Worst pin of a limit check, from the timer's report: pin, value, slack
proc worst_limit {kind corner} {
  with_output_to_variable text {report_check_types -$kind -corner $corner}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      return [list $pin $value $slack]
    }
  }
  return [list none 0 0]
}

# Setup at SS, hold at FF, slew and load at SS, and the counts of ends and
# pins that fail each
proc report_figures {label handle} {
  set setup [worst_slack -max -corner slow]
  set hold  [worst_slack -min -corner fast]
  lassign [worst_limit max_slew slow] slew_pin slew slew_slack
  lassign [worst_limit max_capacitance slow] cap_pin cap cap_slack
  set setup_failing [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                                -group_path_count 100000 -endpoint_path_count 1]]
  set hold_failing  [llength [find_timing_paths -path_delay min -corner fast -slack_max 0 \
                                -group_path_count 100000 -endpoint_path_count 1]]
  foreach line [list \
      [format "%-28s %.1f" ${label}_setup_ws_ps    $setup] \
      [format "%-28s %.1f" ${label}_setup_tns_ps   [total_negative_slack -max -corner slow]] \
      [format "%-28s %d"   ${label}_setup_failing  $setup_failing] \
      [format "%-28s %.1f" ${label}_hold_ws_ps     $hold] \
      [format "%-28s %.1f" ${label}_hold_tns_ps    [total_negative_slack -min -corner fast]] \
      [format "%-28s %d"   ${label}_hold_failing   $hold_failing] \
      [format "%-28s %.1f %s" ${label}_slew_ps     $slew $slew_pin] \
      [format "%-28s %.1f" ${label}_slew_slack_ps  $slew_slack] \
      [format "%-28s %d"   ${label}_slew_failing   [sta::max_slew_violation_count]] \
      [format "%-28s %.2f %s" ${label}_cap_ff      $cap $cap_pin] \
      [format "%-28s %.2f" ${label}_cap_slack_ff   $cap_slack] \
      [format "%-28s %d"   ${label}_cap_failing    [sta::max_capacitance_violation_count]]] {
    puts "eco: $line"
    puts $handle $line
  }
  return [dict create setup $setup hold $hold slew_failing [sta::max_slew_violation_count] \
            cap_failing [sta::max_capacitance_violation_count] setup_failing $setup_failing \
            hold_failing $hold_failing]
}

# ----------------------------------------------------------------------------
# Worst paths by class
# ----------------------------------------------------------------------------

# Failing setup ends under a target, in classes by where the path starts
# and ends: to an output port, from an input port, or between registers.
# Each class is printed with its count and worst slack.
proc report_setup_classes {target handle} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $target \
              -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set classes [dict create]
  foreach end $ends {
    set start [get_full_name [$end startpoint]]
    set stop  [get_full_name [$end endpoint]]
    if {[llength [get_ports -quiet $stop]]} {
      set class output
    } elseif {[llength [get_ports -quiet $start]]} {
      set class input
    } else {
      set class register
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $slack]
    }
    lassign [dict get $classes $class] count worst
    dict set classes $class [list [incr count] [expr {min($worst, $slack)}]]
  }
  puts $handle [format "%-28s %d (under %.1f ps)" setup_ends [llength $ends] $target]
  dict for {class figures} $classes {
    lassign $figures count worst
    puts $handle [format "  %-26s %5d  worst %.1f ps" $class $count $worst]
  }
  return $classes
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Kind of a cell for the change log: the master without drive and flavour
proc cell_kind {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} base
  regsub {x[0-9p]+$} $base {} kind
  return $kind
}

# New and resized cells against an earlier map of names to masters, each
# tallied by kind into the log. Returns {added resized removed}.
proc log_changes {before handle} {
  set after [cell_masters]
  set added {}
  set resized {}
  set removed {}
  set added_kinds [dict create]
  set resized_kinds [dict create]
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      dict incr added_kinds [cell_kind $master]
    } elseif {[dict get $before $name] ne $master} {
      lappend resized $name
      dict incr resized_kinds "[dict get $before $name] -> $master"
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  puts $handle [format "%-28s %d" cells_added [llength $added]]
  foreach {kind count} [lsort -stride 2 -index 0 $added_kinds] {
    puts $handle [format "  %-50s %d" $kind $count]
  }
  puts $handle [format "%-28s %d" cells_resized [llength $resized]]
  foreach {kind count} [lsort -stride 2 -index 0 $resized_kinds] {
    puts $handle [format "  %-50s %d" $kind $count]
  }
  puts $handle [format "%-28s %d" cells_removed [llength $removed]]
  foreach name $removed {
    puts $handle "  $name"
  }
  return [list $added $resized $removed]
}

# Repair may slide a cell that it keeps. Every cell of the start goes back
# to its frozen site, resized ones too, so that legalization moves only
# what no longer fits there.
proc restore_locations {locations} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name location} $locations {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} {
      $inst setLocation {*}$location
      incr restored
    }
  }
  return $restored
}

# Cells of the start that no longer stand on their frozen site
proc moved_cells {locations} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name location} $locations {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} {
      lappend moved $name
    }
  }
  return $moved
}

# Legalization of new and resized cells alone. Every other placed cell is
# locked for the run and set back to PLACED after it.
proc place_changed {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $changed [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets on the pins of the given cells lose their wires, so that the
# router connects them again
proc unroute_cells {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $nets]
}
