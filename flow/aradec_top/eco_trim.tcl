# ----------------------------------------------------------------------------
# eco_trim.tcl
# Last timing misses of the routed top, mended by swapping buffers, delay
# cells and gates
# ----------------------------------------------------------------------------

# The loader's inputs have narrow windows: in run 35's trial the routed top
# missed setup by 0.009 ns from sym_sof into u_loader/pin_sof, behind two
# 0.51 ns delay cells whose hold slack was 0.21 ns, and hold by 0.014 ns in
# scan capture from sym_valid into u_loader/sym_ready, behind a buffer
# whose setup slack was 0.48 ns. The ECO's repair judges cells that it adds
# without wire and its route moved setup by up to 0.17 ns there. This stage
# reads the routed top on its extracted wires, in the functional mode, with
# the test modes' hold from the session before it (eco_trim_test.tcl). For
# each endpoint within the margin of failing, it takes the buffers, delay
# cells and gates on the failing path, tries each buffer or delay cell as
# each cell of the ladder and each gate as each drive strength of its
# family (trim.tcl), and keeps the one swap that leaves the most slack, the
# least of setup, hold and test-mode hold over every path through the
# cell's output and through the outputs that drive it, if that is more
# than before. Only the swapped cells move, and only their nets are routed
# again, every other wire kept (flow/eco/route_touched.tcl), so that the
# figures read here are those of the routed top.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb 5_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(ARADEC_ROOT)/flow/aradec_top/trim.tcl
source $::env(ARADEC_ROOT)/flow/aradec_top/parasitics.tcl
escape_divider_names
read_top_parasitics $::env(ECO_IN)
source $::env(ARADEC_ROOT)/flow/aradec_top/windows.tcl
annotate_output_windows
report_worst_slack -max
report_worst_slack -min

set test_file $::env(RESULTS_DIR)/$::env(ECO_OUT)_test.tcl
if { ![file exists $test_file] } {
  utl::error FLW 1034 "No test-mode hold $test_file"
}
source $test_file

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Test-mode hold moves with the functional hold at the fast corner, so each
# cell output keeps its offset between the two from before any swap
set ::test_offset [dict create]
dict for {pin slack} $::trim_test_hold {
  set hold [trim_number [get_property [get_pins $pin] slack_min]]
  if { $hold < 1e3 } {
    dict set ::test_offset $pin [expr {$slack - $hold}]
  }
}

# Setup, hold and the test modes' hold at a cell output, in ns
proc trim_slacks { pin } {
  set setup [trim_number [get_property [get_pins $pin] slack_max]]
  set hold  [trim_number [get_property [get_pins $pin] slack_min]]
  set test 1e3
  if { [dict exists $::test_offset $pin] && $hold < 1e3 } {
    set test [expr {$hold + [dict get $::test_offset $pin]}]
  }
  return [list $setup $hold $test]
}

proc trim_score { pin } {
  return [tcl::mathfunc::min {*}[trim_slacks $pin]]
}

# A swap is judged at the cell's output and at the outputs that drive its
# inputs, since a larger gate loads its drivers and slows their other
# paths
proc trim_swap_score { cell } {
  set pins [list [trim_output $cell]]
  foreach input [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == input"] {
    foreach net [get_nets -quiet -of_objects $input] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend pins [get_full_name $driver]
      }
    }
  }
  return [tcl::mathfunc::min {*}[lmap pin $pins { trim_score $pin }]]
}

# The buffers and delay cells on a path. The slacks at a cell's output are
# the worst of every path through it, so a swap is judged on all of its
# loads, those off the failing path too.
proc trim_candidates { pins } {
  set candidates {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin eq "" || [get_property $pin direction] ne "output" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    regexp {[^/]+$} $name port
    set net [[[sta::sta_to_db_inst $cell] findITerm $port] getNet]
    if { [llength [trim_trials [get_property $cell ref_name]]] > 0 && $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend candidates [get_full_name $cell]
    }
  }
  return $candidates
}

set swapped [dict create]
set untrimmed 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  # The endpoints short of the margin now: the functional mode's from the
  # timer, the test modes' where a cell on their path still reads short
  set ends {}
  foreach end [trim_failing_ends max] {
    lappend ends [list setup {*}$end]
  }
  foreach end [trim_failing_ends min] {
    lappend ends [list hold {*}$end]
  }
  foreach end $::trim_test_ends {
    lassign $end mode endpoint slack pins
    set candidates [trim_candidates $pins]
    set now 1e3
    foreach cell $candidates {
      set now [expr {min($now, [lindex [trim_slacks [trim_output $cell]] 2])}]
    }
    if { $candidates eq "" || $now < $::trim_margin } {
      lappend ends [list $mode $endpoint [expr {$candidates eq "" ? $slack : $now}] $pins]
    }
  }
  if { [llength $ends] == 0 } {
    break
  }
  set changed 0
  set untrimmed 0
  foreach end [lsort -real -index 2 $ends] {
    lassign $end kind endpoint slack pins
    set best ""
    set best_score -1e3
    set best_gain 0.002
    foreach cell [trim_candidates $pins] {
      set inst [db_inst $cell]
      set master [[$inst getMaster] getName]
      set base [trim_swap_score $cell]
      foreach trial [trim_trials $master] {
        if { $trial eq $master } {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $trial]
        set score [trim_swap_score $cell]
        $inst swapMaster [[ord::get_db] findMaster $master]
        if { $score - $base > $best_gain && $score > $best_score } {
          set best [list $cell $master $trial $base]
          set best_score $score
        }
      }
    }
    if { $best eq "" } {
      utl::info FLW 1033 [format "%s %.4f ns at %s: no swap leaves more slack" $kind $slack $endpoint]
      incr untrimmed
      continue
    }
    lassign $best cell master trial base
    [db_inst $cell] swapMaster [[ord::get_db] findMaster $trial]
    dict set swapped $cell $trial
    incr changed
    lassign [trim_slacks [trim_output $cell]] setup hold test
    utl::info FLW 1032 [format "%s %.4f ns at %s: %s %s -> %s, least slack %.4f -> %.4f ns (setup %.4f, hold %.4f, test hold %s)" \
      $kind $slack $endpoint $cell $master $trial $base $best_score $setup $hold \
      [expr {$test < 1e3 ? [format %.4f $test] : "unconstrained"}]]
  }
  if { $changed == 0 } {
    break
  }
}
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
utl::info FLW 1035 "[dict size $swapped] cells swapped, $untrimmed endpoints left short of the margin"

# ============================================================================
# Legalization and nets to route again
# ============================================================================

# The swapped cells move where they overlap; the rest are locked, and the
# decap cells beside the swapped ones make room (eco_room.tcl, which takes
# the cells missing from before as the new ones)
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $swapped [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set kept $before
foreach cell [dict keys $swapped] {
  set before [dict remove $before [[db_inst $cell] getName]]
}
source $::env(ARADEC_ROOT)/flow/aradec_top/eco_room.tcl
set before $kept
detailed_placement -max_displacement {2000 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1036 "[dict size $touched] nets of the swapped and moved cells to route again"
global_route -end_incremental -verbose

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
