# ----------------------------------------------------------------------------
# timing.tcl
# Slack of the paths that the ECO touched
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(ARADEC_ROOT)/flow/eco/parasitics.tcl
source $::env(ECO_PATCH)

# ============================================================================
# Routed state
# ============================================================================

extract_and_report 6_final_eco

# ============================================================================
# Touched paths
# ============================================================================

# Every new net and every frozen net that the patch reads, with the worst
# setup path at the slow corner and the worst hold path at the fast one.
# Run on the frozen database, the same list gives the figures before.
set nets {}
foreach gate $::eco_gates {
  lassign $gate master output net pins
  lappend nets $net
  foreach {pin source} $pins {
    if { [lindex $source 0] eq "net" } {
      lappend nets [lindex $source 1]
    }
  }
}

proc worst_through { net delay corner } {
  if { [get_nets -quiet $net] eq {} } {
    return [list "-" "no such net"]
  }
  set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -corner $corner]
  if { [llength $paths] == 0 } {
    return [list "-" "unconstrained"]
  }
  set path [lindex $paths 0]
  return [list [format "%.3f" [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set worst_setup {}
set worst_hold  {}
puts [format "%-28s %9s %9s  %s" "net" "setup" "hold" "endpoints (setup, hold)"]
foreach net [lsort -unique $nets] {
  lassign [worst_through $net max slow] setup setup_end
  lassign [worst_through $net min fast] hold hold_end
  puts [format "%-28s %9s %9s  %s, %s" $net $setup $hold $setup_end $hold_end]
  if { $setup ne "-" && ($worst_setup eq {} || $setup < $worst_setup) } {
    set worst_setup $setup
  }
  if { $hold ne "-" && ($worst_hold eq {} || $hold < $worst_hold) } {
    set worst_hold $hold
  }
}
utl::info FLW 980 "touched paths: worst setup $worst_setup ns (slow), worst hold $worst_hold ns (fast)"

# The worst paths through each reconnected pin, which is a register's data
# pin or a gate input inside the frozen logic
foreach point $::eco_points {
  lassign $point inst pin
  report_checks -through [get_pins $inst/$pin] -path_delay max -corner slow -fields {slew cap fanout}
  report_checks -through [get_pins $inst/$pin] -path_delay min -corner fast -fields {slew cap fanout}
}
