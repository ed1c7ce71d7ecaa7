# ----------------------------------------------------------------------------
# eco_edits.tcl
# Top edits ahead of the ECO repair
# ----------------------------------------------------------------------------

# Partitions' earliest clock-to-output times, ahead of every figure below
source $::env(ARADEC_ROOT)/flow/aradec_top/windows.tcl
annotate_output_windows

# Hold cells on failing setup paths
# The tree step pads the input ports' short paths at the pin with the most
# setup slack on placement estimates (clock.tcl, input_hold_*), and hold
# repair adds its own cells (hold*). On the routed top of run 25 two pads,
# 0.46 and 0.56 ns, sat on out_ready's path into the merger's entry clock
# gate, which missed setup by 0.54 ns, and setup repair keeps every buffer.
# A hold cell on a path that misses setup comes out where the hold slack at
# its output, the worst over the corners loaded, exceeds its delay at the
# fast corner by 0.25 ns, which also covers scan capture, where the
# loader's and merger's registers sit up to 0.2 ns later against the test
# clock's mean. Its loads go back onto its input net, which is routed
# again.
set hold_room 0.25

# Paths within 0.3 ns of failing count as failing, since the ECO's route
# took 0.2 to 0.5 ns of setup from the repair's figures on this top (run 27:
# out_ready's path into the merger's entry clock gate passed at the repair
# and missed by 0.35 ns after the route, with a 0.66 ns hold cell at the
# port whose hold slack was 0.54 ns)
set setup_room 0.30
set block [ord::get_db_block]

# The cell's delay where hold binds: the earliest arrivals, which the fast
# corner gives
proc pad_delay { inst } {
  set in  [get_pins [$inst getName]/A]
  set out [get_pins [$inst getName]/X]
  set delay 0.0
  foreach edge {rise fall} {
    set a [get_property $in arrival_min_$edge]
    set x [get_property $out arrival_min_$edge]
    if { $a ne "INF" && $x ne "INF" && $a ne "" && $x ne "" } {
      set delay [expr {max($delay, $x - $a)}]
    }
  }
  return $delay
}

set pads [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $setup_room -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [[$path path] pins] {
    set name [get_full_name [$pin instance]]
    if { [regexp {(^|/)(input_hold_\d+|hold\d+)$} $name] } {
      dict set pads $name 1
    }
  }
}

set removed 0
foreach name [dict keys $pads] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 987 "No instance $name"
  }
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if { $in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0 } {
    continue
  }
  set hold  [get_property [get_pins $name/X] slack_min]
  set delay [pad_delay $inst]
  if { $hold eq "INF" || $hold - $delay < $hold_room } {
    utl::info FLW 988 [format "%s kept: hold slack %.3f ns, delay %.3f ns" $name $hold $delay]
    continue
  }
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend ::eco_reroute [$in_net getName]
  incr removed
  utl::info FLW 989 [format "%s taken out: hold slack %.3f ns, delay %.3f ns" $name $hold $delay]
}
utl::info FLW 990 "$removed of [dict size $pads] hold cells on failing setup paths taken out"
