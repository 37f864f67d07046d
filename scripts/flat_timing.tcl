# ============================================================================
# flat_timing.tcl : timing and clock skew across the level hierarchy
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/procs.tcl
source $script_dir/../flow/common/platform.tcl

set corner     [lindex $corners 0]
set tag        [dict get $corner_tags $corner]
set mode       $::env(MODE)
set clock_name $::env(SKEW_CLOCK)
set skew_limit $::env(SKEW_LIMIT_PS)
set out_dir    $::env(OUT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

proc require {path} {
  if {![file exists $path]} {
    puts "flat timing: missing input $path"
    exit 1
  }
  return $path
}

foreach netlist [env_list FLAT_NETLISTS] {
  read_verilog [require $netlist]
}
link_design -hier $::env(FLAT_TOP)
read_spef [require $::env(FLAT_SPEF)]

# A block's parasitics go under each of its instances. The link gives every
# copy after the first a module of its own, named after the instance.
set block_pins {}
foreach entry [env_list BLOCK_SPEFS] {
  lassign [split $entry "="] module spef
  set instances {}
  foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {$name eq $module || $name eq "${module}_[get_full_name $cell]"} {
      lappend instances $cell
    }
  }
  if {![llength $instances]} {
    puts "flat timing: no instance of $module"
    exit 1
  }
  foreach cell $instances {
    read_spef -path [get_full_name $cell] [require $spef]
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} {
        lappend block_pins $pin
      }
    }
  }
  puts "flat timing: $module parasitics under [llength $instances] instances"
}

# Loaded nets that no parasitics reach, or reach only in part, as where a
# block's port net lacks the top's half. Outputs that drive nothing, such
# as a full adder's unused carry, need none.
proc is_loaded {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      return 1
    }
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {unannotated drivers} $line]} {
    set section unannotated
  } elseif {$section ne "" && [string trim $line] ne ""} {
    set pin [sta::find_pin [string trim $line]]
    if {$pin ne "NULL" && [is_loaded $pin]} {
      incr $section
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [require $::env(SDC)]
set_propagated_clock [all_clocks]

# The blocks' SRAMs have a typical view only, so they keep the 10% derate
# that the tile's own constraints give them.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one
if {$tag eq "FF"} {
  set check      hold
  set path_delay min
} else {
  set check      setup
  set path_delay max
}
set worst [worst_slack -$path_delay]
set total [total_negative_slack -$path_delay]

set boundary_worst ""
set boundary_count 0
set boundary_lines {}
if {[llength $block_pins]} {
  set ends [find_timing_paths -through $block_pins -path_delay $path_delay -group_path_count 20 \
              -endpoint_path_count 1 -sort_by_slack]
  set boundary_count [llength $ends]
  if {$boundary_count} {
    set boundary_worst [sta::time_sta_ui [[lindex $ends 0] slack]]
  }
  foreach end [lrange $ends 0 4] {
    lappend boundary_lines [format "%-28s %.1f %s -> %s" boundary_path [sta::time_sta_ui [$end slack]] \
                              [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
}

set paths $out_dir/${mode}_${tag}.paths
report_checks -path_delay $path_delay -group_path_count 10 -format end > $paths
report_checks -path_delay $path_delay -fields {fanout capacitance slew} >> $paths
if {[llength $block_pins]} {
  set handle [open $paths a]
  puts $handle "\nPaths across a block boundary\n"
  close $handle
  report_checks -through $block_pins -path_delay $path_delay -group_path_count 10 -format end >> $paths
  report_checks -through $block_pins -path_delay $path_delay -fields {fanout capacitance slew} >> $paths
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The output budgets leave little for the clock's insertion at the launching
# registers, so the worst output path is given with the arrival of the clock
# at its launch pin. Its slack is part of the verdict above.
set output_worst ""
set output_port ""
set output_launch ""
set output_ends [find_timing_paths -to [all_outputs] -path_delay $path_delay -group_path_count 1 \
                   -endpoint_path_count 1 -sort_by_slack]
if {[llength $output_ends]} {
  set end [lindex $output_ends 0]
  set output_worst [sta::time_sta_ui [$end slack]]
  set output_port [get_full_name [$end endpoint]]
  set launch [$end startpoint]
  set output_launch [get_property $launch arrival_max_rise]
  if {![string is double -strict $output_launch]} {
    set output_launch ""
  }
}

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------

# Arrival of the active edge at each clock pin, midway between the early and
# late arrival, so that the spread holds the tree alone and not the derates.
# SRAM clock pins are counted apart, and clock gates are no registers.
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set register_times {}
set sram_times {}
set skipped 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match "ICG*" $cell]} {
    continue
  }
  set edge [expr {[regexp {^(SDFL|DFFL)} $cell] ? "fall" : "rise"}]
  set time [arrival $pin $edge]
  if {$time eq ""} {
    incr skipped
    continue
  }
  if {[string match "fakeram*" $cell]} {
    lappend sram_times [list $time [get_full_name $pin]]
  } else {
    lappend register_times [list $time [get_full_name $pin]]
  }
}

proc spread {times} {
  if {![llength $times]} {
    return [list 0 "" "" 0 0]
  }
  set sorted [lsort -real -index 0 $times]
  set first [lindex $sorted 0]
  set last  [lindex $sorted end]
  return [list [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1] \
            [lindex $first 0] [lindex $last 0]]
}

lassign [spread $register_times] register_skew early_pin late_pin register_min register_max
lassign [spread $sram_times] sram_skew sram_early sram_late sram_min sram_max
set all_skew [lindex [spread [concat $register_times $sram_times]] 0]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The session ends well whatever the verdict, which stands in the figures.
# Only a missing input or a failed step ends it with an error.
set failures {}
if {![llength $register_times]} {
  lappend failures "no $clock_name register found"
}
if {$skipped} {
  lappend failures "$skipped $clock_name clock pins without an arrival"
}
if {$unannotated || $partial} {
  lappend failures "$unannotated nets without parasitics and $partial nets with some"
}
if {$output_worst eq ""} {
  lappend failures "no timed path to an output port"
}
if {$worst < 0} {
  lappend failures [format "%s slack %.1f ps" $check $worst]
}
if {$register_skew > $skew_limit} {
  lappend failures [format "%s skew %.1f ps over %s ps" $clock_name $register_skew $skew_limit]
}

set figures $out_dir/${mode}_${tag}.txt
set handle [open $figures w]
foreach line [list \
    [format "%-28s %s"   mode                     $mode] \
    [format "%-28s %s"   corner                   $tag] \
    [format "%-28s %s"   check                    $check] \
    [format "%-28s %.1f" ${check}_ws_ps           $worst] \
    [format "%-28s %.1f" ${check}_wns_ps          [expr {min(0.0, $worst)}]] \
    [format "%-28s %.1f" ${check}_tns_ps          $total] \
    [format "%-28s %s"   boundary_ws_ps           [expr {$boundary_worst eq "" ? "none" : [format %.1f $boundary_worst]}]] \
    [format "%-28s %s"   output_ws_ps             [expr {$output_worst eq "" ? "none" : [format %.1f $output_worst]}]] \
    [format "%-28s %s"   output_worst_port        [expr {$output_port eq "" ? "none" : $output_port}]] \
    [format "%-28s %s"   output_launch_clock_ps   [expr {$output_launch eq "" ? "none" : [format %.1f $output_launch]}]] \
    [format "%-28s %d"   boundary_paths           $boundary_count] \
    [format "%-28s %d"   unannotated_nets         $unannotated] \
    [format "%-28s %d"   partial_nets             $partial] \
    [format "%-28s %d"   registers                [llength $register_times]] \
    [format "%-28s %.1f" register_arrival_min_ps  $register_min] \
    [format "%-28s %.1f" register_arrival_max_ps  $register_max] \
    [format "%-28s %.1f" register_skew_ps         $register_skew] \
    [format "%-28s %s"   register_earliest        $early_pin] \
    [format "%-28s %s"   register_latest          $late_pin] \
    [format "%-28s %d"   sram_pins                [llength $sram_times]] \
    [format "%-28s %.1f" sram_arrival_min_ps      $sram_min] \
    [format "%-28s %.1f" sram_arrival_max_ps      $sram_max] \
    [format "%-28s %.1f" sram_skew_ps             $sram_skew] \
    [format "%-28s %.1f" skew_with_sram_ps        $all_skew] \
    [format "%-28s %s"   skew_limit_ps            $skew_limit] \
    [format "%-28s %s"   verdict                  [expr {[llength $failures] ? "FAIL" : "PASS"}]]] {
  puts "flat timing $mode $tag: $line"
  puts $handle $line
}
foreach line $boundary_lines {
  puts "flat timing $mode $tag: $line"
  puts $handle $line
}
foreach failure $failures {
  puts "flat timing $mode $tag: FAIL $failure"
  puts $handle "failure                      $failure"
}
close $handle
