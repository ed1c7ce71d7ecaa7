# ----------------------------------------------------------------------------
# eco_trim_test.tcl
# Test-mode hold of the routed top, for the trim that follows
# ----------------------------------------------------------------------------

# The trim (eco_trim.tcl) judges the functional mode, whose constraints it
# loads. Scan capture times the loader's inputs against the test clock,
# whose branches reach the loader's registers later than the functional
# clock does: in run 35's trial on the third-round views the routed top
# missed hold by 0.014 ns in capture from sym_valid into
# u_loader/sym_ready, where the functional mode had 0.029 ns. This session
# reads the routed wires in capture and shift, and writes for the trim the
# endpoints short of hold there, with their paths, and the worst test-mode
# hold slack at the output of every buffer and delay cell, which a swap of
# that cell moves by as much as it moves the functional mode's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN).odb
set block [ord::get_db_block]
source $::env(ARADEC_ROOT)/flow/aradec_top/trim.tcl
source $::env(ARADEC_ROOT)/flow/aradec_top/parasitics.tcl

# The routed wires as the route's own extraction gave them, each corner
# scaled as sign-off scales it
escape_divider_names
read_top_parasitics $::env(ECO_IN)
set ::clock_tree_built 1
source $::env(ARADEC_ROOT)/flow/aradec_top/windows.tcl
annotate_output_windows

set pins [trim_candidate_pins]
set test_hold [dict create]
set test_ends {}
# Capture first and scan_en freed before shift, as in the test-mode hold
# repair (eco_test_hold.tcl)
foreach mode {capture shift} {
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports scan_en]
  }
  read_sdc $::env(ARADEC_ROOT)/constraints/aradec_top_$mode.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -min
  foreach pin $pins {
    set slack [trim_number [get_property [get_pins $pin] slack_min]]
    if { $slack >= 1e3 } {
      continue
    }
    if { ![dict exists $test_hold $pin] || $slack < [dict get $test_hold $pin] } {
      dict set test_hold $pin $slack
    }
  }
  foreach end [trim_failing_ends min] {
    lappend test_ends [list $mode {*}$end]
    utl::info FLW 1027 [format "%s: hold %.4f ns at %s" $mode [lindex $end 1] [lindex $end 0]]
  }
}
if { [dict size $test_hold] == 0 } {
  utl::error FLW 1028 "No test-mode hold slack read at [llength $pins] cell outputs"
}

set file_name $::env(RESULTS_DIR)/$::env(ECO_OUT)_test.tcl
set stream [open $file_name w]
puts $stream "# Test-mode hold of $::env(ECO_IN).odb for the trim, written by flow/aradec_top/eco_trim_test.tcl"
puts $stream [list set ::trim_test_hold $test_hold]
puts $stream [list set ::trim_test_ends $test_ends]
close $stream
utl::info FLW 1029 "[dict size $test_hold] cell outputs and [llength $test_ends] test-mode endpoints short of hold written to $file_name"
