# ----------------------------------------------------------------------------
# flat_timing.tcl
# Timing of the top and its partitions as one design
# ----------------------------------------------------------------------------

# One mode and one corner for each session, since a session with several
# corners mixes their clock latencies
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label  "$mode $corner"

proc stop { message } {
  puts "FAIL  flat timing $::label: $message"
  exit 1
}

set parasitics spef
if { [info exists ::env(FLAT_PARASITICS)] } {
  set parasitics $::env(FLAT_PARASITICS)
}
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_CORE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)]
if { $parasitics eq "spef" } {
  lappend inputs $::env(FLAT_CORE_SPEF) $::env(FLAT_TOP_SPEF)
} elseif { $parasitics ne "none" } {
  stop "FLAT_PARASITICS is $parasitics, not spef or none"
}
foreach file $inputs {
  if { ![file readable $file] } {
    stop "no file $file"
  }
}

# ============================================================================
# Design
# ============================================================================

# The partition comes in as its netlist, never as its abstract, so that the
# paths through it are timed in full
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if { [catch { link_design aradec_top } message] } {
  stop "the netlists do not link: $message"
}

set partitions [lsort [lmap cell [get_cells -filter "ref_name == aradec_core" *] { get_full_name $cell }]]
if { [llength $partitions] != 4 } {
  stop "[llength $partitions] partition instances, not 4"
}

# ============================================================================
# Parasitics
# ============================================================================

# The top's own nets, then each partition's nets under its instance
if { $parasitics eq "spef" } {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_CORE_SPEF)
  }
  report_parasitic_annotation
}

# ============================================================================
# Constraints
# ============================================================================

# The top's sign-off reads the partitions as macros, so its port budgets
# count from the mean clock arrival at the top's own registers. The
# partitions' registers are hidden from that mean while the constraints are
# read, since their latency differs from the top's by up to 1 ns and would
# move every port budget.
proc level_of { object } {
  set name [get_full_name $object]
  foreach instance $::partitions {
    if { [string match "$instance/*" $name] } {
      return $instance
    }
  }
  return top
}

rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers { args } {
  lmap object [::sta::all_registers_flat {*}$args] {
    if { [level_of $object] ne "top" } continue
    set object
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Mean arrival of each clock at the top's registers and at every register
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  if { [llength $words] != 4 } {
    stop "$clock reaches no register of the top"
  }
  set reference [lindex $words end]
  if { [level_of $reference] ne "top" } {
    stop "the reference of $clock, [get_full_name $reference], is inside a partition"
  }
  set reference_name($clock) [get_full_name $reference]
  set top_mean($clock) [mean_clock_arrival $clock]
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
puts ""
puts [format "%-8s %10s %10s  %s" Clock "Top mean" "All mean" "Reference pin"]
foreach clock $clocks {
  puts [format "%-8s %10.3f %10.3f  %s" $clock $top_mean($clock) [mean_clock_arrival $clock] $reference_name($clock)]
}
puts ""

# ============================================================================
# Slack
# ============================================================================

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if { ![string is double -strict $value] } {
    stop "slack could not be read ($value)"
  }
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3

# ============================================================================
# Misses by level
# ============================================================================

# A path with both ends in one partition is that partition's own, and one
# with both ends at the top is the top's own. Every other path crosses the
# boundary, which neither level's sign-off times in full.
suppress_msg 1010
puts ""
puts [format "%-6s %-9s %7s %9s  %s" Check Level Misses Slack "Startpoint -> Endpoint"]
foreach {check side} {setup max hold min} {
  set misses [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
  foreach level {partition top crossing} {
    set listed($level) {}
  }
  foreach path $misses {
    set slack [get_property $path slack]
    if { $slack >= 0.0 } continue
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set from  [level_of $start]
    set to    [level_of $end]
    if { $from ne $to } {
      set level crossing
    } elseif { $from eq "top" } {
      set level top
    } else {
      set level partition
    }
    lappend listed($level) [list $slack [get_full_name $start] [get_full_name $end]]
  }
  foreach level {partition top crossing} {
    set sorted [lsort -real -index 0 $listed($level)]
    if { [llength $sorted] == 0 } {
      puts [format "%-6s %-9s %7d %9s" $check $level 0 -]
      continue
    }
    set count [llength $sorted]
    foreach miss [lrange $sorted 0 9] {
      lassign $miss slack start end
      puts [format "%-6s %-9s %7s %9.3f  %s -> %s" $check $level $count $slack $start $end]
      set count ""
    }
  }
}
puts ""

set limit 0.0
if { [info exists ::env(FLAT_MIN_SLACK)] } {
  set limit $::env(FLAT_MIN_SLACK)
}
puts ""
puts [format "%-7s %-6s %-10s %10s %12s %10s %12s" Mode Corner Parasitics "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
puts [format "%-7s %-6s %-10s %10.3f %12.3f %10.3f %12.3f" $mode $corner $parasitics \
        $setup_wns $setup_tns $hold_wns $hold_tns]
puts ""
if { $setup_wns < $limit || $hold_wns < $limit } {
  puts [format "FAIL  flat timing %s: setup %.3f ns, hold %.3f ns, below %.3f ns" $label $setup_wns $hold_wns $limit]
  exit 1
}
puts [format "PASS  flat timing %s: setup %.3f ns, hold %.3f ns" $label $setup_wns $hold_wns]
