# ----------------------------------------------------------------------------
# eco_edits.tcl
# Top edits ahead of the ECO repair
# ----------------------------------------------------------------------------

# Partitions' earliest clock-to-output times, ahead of every figure below
source $::env(ARADEC_ROOT)/flow/aradec_top/windows.tcl
annotate_output_windows

# The partitions' supply shapes past their outlines, for the route
source $::env(ARADEC_ROOT)/flow/aradec_top/eco_partition_edges.tcl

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

# Instances by their timing names (db_inst)
source $::env(ARADEC_ROOT)/flow/aradec_top/parasitics.tcl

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

# Each pad on a failing path, with the pins of the first such path after
# it, for the bypass below
set pads [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $setup_room -group_path_count 1000 -endpoint_path_count 1] {
  # The path's pins from its start to its end
  set names [lmap pin [[$path path] pins] { get_full_name $pin }]
  if { [lindex $names 0] eq [get_full_name [$path pin]] } {
    set names [lreverse $names]
  }
  foreach pin_name $names {
    if { ![regexp {^(.*)/[^/]+$} $pin_name -> name] } {
      continue
    }
    if { [regexp {(^|/)(input_hold_\d+|hold\d+)$} $name] && ![dict exists $pads $name] } {
      dict set pads $name $names
    }
  }
}

set removed 0
set kept {}
foreach name [dict keys $pads] {
  set inst [db_inst $name]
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
    lappend kept $name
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

# Bypass of a kept pad
# A pad that stays for the hold of another load can still leave the failing
# path, where the path leaves the pad's chain at a net that also feeds that
# other load. In run 27 sym_valid reached u_loader/sym_ready through a
# 0.73 ns pad (hold1974), an input pad and the input buffer, 1.08 ns at the
# slow corner, whose net also feeds u_loader/pin_valid, the load that needs
# the pad (hold slack 0.23 ns at the fast corner against the pad's 0.26 ns);
# sym_ready missed setup by 0.217 ns while its hold from sym_valid had
# 0.33 ns, less the chain's 0.38 ns at the fast corner. The failing path's
# load at that net is moved onto a cell of its own, driven from the pad's
# input net: the smallest of the cells below that leaves that load 0.24 ns
# of hold slack over the corners loaded. The setup repair that follows
# sizes down the hold cell that the test-mode session put after the branch
# (u_loader/hold1975): in run 29's trials that took 0.24 ns of hold from
# the moved load at the fast corner, and where the bypass had left 0.19 ns
# (a sg13g2_buf_1) the hold repair then put a 0.90 ns delay cell back on
# sym_valid's path (setup after route -0.42 ns); with a
# sg13g2_dlygate4sd3_1 (0.39 ns left) hold after route was 0.26 ns and
# setup +0.01 ns, since the route adds wire to both. Scan capture read
# 0.011 ns less hold than the functional mode on that path in run 27; its
# repair ran before this session.
# Where the largest delay cell leaves too little hold, two cells in a row
# are tried: in run 33b the bypass of hold1989 left u_ready_valid/S 0.157 ns
# of hold behind sg13g2_dlygate4sd3_1, with 0.354 ns of setup, and was
# undone.
set bypass_cells {
  sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1} {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
}
set bypass_hold 0.24
# Where no hold cell follows the moved load on the failing path, no later
# sizing can take hold from it, and 0.10 ns covers scan capture (0.011 ns
# less hold than the functional mode in run 27, 0.021 ns in run 33c) and
# the estimate, whose hold read within 0.014 ns of the route's in run 33c.
# Its setup estimate was 0.13 ns optimistic there, so the smallest cell
# that gives this hold also leaves the most setup.
set bypass_hold_free 0.10
set bypassed 0
set done_ends {}
foreach name $kept {
  # The path's pins without those of pads taken out above, whose loads are
  # now on their input nets: the path as it stands. In run 33 the walk
  # ended at such a pad (input_hold_11734, between hold1989 and the input
  # buffer of sym_valid), no load was moved, and the setup repair then
  # sized hold1989 down, which left the loader's sym_ready 0.054 ns short of
  # hold in scan capture.
  set pins {}
  foreach pin_name [dict get $pads $name] {
    if { [get_pins -quiet $pin_name] ne "" } {
      lappend pins $pin_name
    }
  }
  set at [lsearch -exact $pins $name/X]
  # One bypass per failing path: the pins after the first one are stale
  if { $at < 0 || [lindex $pins end] in $done_ends } {
    continue
  }
  # The first net after the pad that also feeds a load off the path,
  # reached through buffers only, so that the load sees the same logic value
  # from the pad's input net
  set load ""
  for { set i $at } { $i + 1 < [llength $pins] } { incr i 2 } {
    set driver [get_pins -quiet [lindex $pins $i]]
    set next [lindex $pins [expr {$i + 1}]]
    if { $driver eq "" || [get_pins -quiet $next] eq "" } {
      break
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if { ![regexp {^sg13g2_(buf|dlygate)} $master] || [get_property $driver direction] ne "output" } {
      break
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
    if { [llength $loads] > 1 } {
      set load $next
      break
    }
  }
  if { $load eq "" } {
    utl::info FLW 1010 "$name: no branch after it on the failing path"
    continue
  }
  # The hold that the moved load needs
  set need $bypass_hold_free
  for { set j [expr {[lsearch -exact $pins $load] + 1}] } { $j < [llength $pins] } { incr j } {
    if { [regexp {^(.*)/[^/]+$} [lindex $pins $j] -> after] && [regexp {(^|/)(input_hold_\d+|hold\d+)$} $after] } {
      set need $bypass_hold
      break
    }
  }
  utl::info FLW 1026 [format "%s: %.2f ns of hold asked behind a bypass" $load $need]
  set inst    [db_inst $name]
  set in_net  [[$inst findITerm A] getNet]
  regexp {^(.*)/([^/]+)$} $load -> load_name load_pin
  set load_iterm [[db_inst $load_name] findITerm $load_pin]
  set old_net [$load_iterm getNet]
  set setup_before [get_property [get_pins $load] slack_max]
  set hold_before  [get_property [get_pins $load] slack_min]
  incr bypassed
  set cell_name bypass_$bypassed
  set net [odb::dbNet_create $block bypass_net_$bypassed]
  set load_inst [$load_iterm getInst]
  set cell ""
  set cell2 ""
  set mid ""
  foreach chain $bypass_cells {
    lassign $chain first second
    set master [[ord::get_db] findMaster $first]
    if { $cell eq "" } {
      set cell [odb::dbInst_create $block $master $cell_name]
      lassign [$load_inst getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $in_net
      [$cell findITerm X] connect $net
      $load_iterm disconnect
      $load_iterm connect $net
    } else {
      $cell swapMaster $master
    }
    if { $second ne "" } {
      set master2 [[ord::get_db] findMaster $second]
      if { $cell2 eq "" } {
        # A second cell between the first and the load
        set mid [odb::dbNet_create $block bypass_net_${bypassed}_a]
        [$cell findITerm X] disconnect
        [$cell findITerm X] connect $mid
        set cell2 [odb::dbInst_create $block $master2 ${cell_name}_b]
        lassign [$load_inst getLocation] x y
        $cell2 setLocation $x $y
        $cell2 setPlacementStatus PLACED
        [$cell2 findITerm A] connect $mid
        [$cell2 findITerm X] connect $net
      } else {
        $cell2 swapMaster $master2
      }
    }
    set hold  [get_property [get_pins $load] slack_min]
    set setup [get_property [get_pins $load] slack_max]
    utl::info FLW 1017 "$load behind [join $chain { and }]: hold $hold, setup $setup"
    if { $hold ne "INF" && $hold >= $need } {
      break
    }
  }
  if { $hold eq "INF" || $hold < $need || $setup <= $setup_before } {
    # Back as it was
    $load_iterm disconnect
    $load_iterm connect $old_net
    odb::dbInst_destroy $cell
    if { $cell2 ne "" } {
      odb::dbInst_destroy $cell2
      odb::dbNet_destroy $mid
    }
    odb::dbNet_destroy $net
    utl::info FLW 1011 [format "%s: no bypass of %s (hold %s, setup %s against %.3f)" $load $name $hold $setup $setup_before]
    incr bypassed -1
    continue
  }
  lappend ::eco_reroute [$in_net getName] [$old_net getName]
  lappend done_ends [lindex $pins end]
  utl::info FLW 1012 [format "%s moved off %s onto %s (%s): setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
    $load [$old_net getName] $cell_name [join $chain { and }] $setup_before $setup $hold_before $hold]
}
utl::info FLW 1013 "$bypassed loads moved off kept pads"
