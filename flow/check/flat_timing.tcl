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

# The tree is built, so the port budgets count from the mean clock arrival
# at the registers of all five blocks
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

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

set limit 0.0
if { [info exists ::env(FLAT_MIN_SLACK)] } {
  set limit $::env(FLAT_MIN_SLACK)
}
puts ""
puts [format "%-6s %-6s %-10s %10s %12s %10s %12s" Mode Corner Parasitics "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
puts [format "%-6s %-6s %-10s %10.3f %12.3f %10.3f %12.3f" $mode $corner $parasitics \
        $setup_wns $setup_tns $hold_wns $hold_tns]
puts ""
if { $setup_wns < $limit || $hold_wns < $limit } {
  puts [format "FAIL  flat timing %s: setup %.3f ns, hold %.3f ns, below %.3f ns" $label $setup_wns $hold_wns $limit]
  exit 1
}
puts [format "PASS  flat timing %s: setup %.3f ns, hold %.3f ns" $label $setup_wns $hold_wns]
