# ----------------------------------------------------------------------------
# eco.tcl
# Metal-only ECO of the top on its spare cells
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(ECO_PATCH)

# Nets that break an antenna rule before the change, which must not grow
set antennas_before [check_antennas]

# ============================================================================
# Free spare cells
# ============================================================================

# A spare is a gate of a spare master whose inputs are all held by tie
# cells and whose output drives nothing
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1}

proc tie_driven { net } {
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

proc inst_point { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free [dict create]
foreach master $spare_masters {
  dict set free $master {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni $spare_masters } {
    continue
  }
  set spare 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![tie_driven [$iterm getNet]] } {
      set spare 0
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
      set spare 0
    }
  }
  if { $spare } {
    dict lappend free $master $inst
  }
}
dict for {master insts} $free {
  utl::info FLW 970 "[llength $insts] free spare $master"
}

# ============================================================================
# Where the gates want to be
# ============================================================================

# Each gate is pulled to the drivers of the frozen nets that it reads, to
# the gates that it reads and feeds, and to the pins that it drives. The
# positions settle after a few rounds of averaging.
set count [llength $::eco_gates]
set gate_of_net [dict create]
for { set index 0 } { $index < $count } { incr index } {
  dict set gate_of_net [lindex $::eco_gates $index 2] $index
}

proc net_anchor { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 971 "patch net $name is not in the database"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [inst_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  utl::error FLW 972 "patch net $name has no driver"
}

set anchors   [dict create]
set neighbors [dict create]
for { set index 0 } { $index < $count } { incr index } {
  dict set anchors $index {}
  dict set neighbors $index {}
}
for { set index 0 } { $index < $count } { incr index } {
  lassign [lindex $::eco_gates $index] master output net pins
  foreach {pin source} $pins {
    lassign $source kind name
    if { $kind ne "net" } {
      continue
    }
    if { [dict exists $gate_of_net $name] } {
      set other [dict get $gate_of_net $name]
      dict lappend neighbors $index $other
      dict lappend neighbors $other $index
    } else {
      dict lappend anchors $index [net_anchor $name]
    }
  }
}
foreach point $::eco_points {
  lassign $point inst_name pin source
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 973 "patch point $inst_name is not in the database"
  }
  set name [lindex $source 1]
  if { [dict exists $gate_of_net $name] } {
    dict lappend anchors [dict get $gate_of_net $name] [inst_point $inst]
  }
}

set sum_x 0
set sum_y 0
set total 0
dict for {index points} $anchors {
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr total
  }
}
set position [dict create]
for { set index 0 } { $index < $count } { incr index } {
  dict set position $index [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}
for { set round 0 } { $round < 50 } { incr round } {
  for { set index 0 } { $index < $count } { incr index } {
    set points [dict get $anchors $index]
    foreach other [dict get $neighbors $index] {
      lappend points [dict get $position $other]
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $index [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# ============================================================================
# Spares for the gates
# ============================================================================

# Nearest free spare of the gate's master first, then swaps between gates
# of one master and moves to free spares while the total of the gates'
# wire lengths (star model, Manhattan) falls
proc distance { first second } {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc gate_cost { index place } {
  global anchors neighbors assigned
  set cost 0
  foreach point [dict get $anchors $index] {
    set cost [expr {$cost + [distance $place $point]}]
  }
  foreach other [dict get $neighbors $index] {
    if { [dict exists $assigned $other] } {
      set cost [expr {$cost + [distance $place [inst_point [dict get $assigned $other]]]}]
    }
  }
  return $cost
}

set assigned [dict create]
set order {}
for { set index 0 } { $index < $count } { incr index } {
  lappend order [list $index [llength [dict get $anchors $index]]]
}
foreach entry [lsort -integer -decreasing -index 1 $order] {
  set index  [lindex $entry 0]
  set master [lindex [lindex $::eco_gates $index] 0]
  set best {}
  foreach inst [dict get $free $master] {
    set cost [distance [inst_point $inst] [dict get $position $index]]
    if { $best eq {} || $cost < [lindex $best 1] } {
      set best [list $inst $cost]
    }
  }
  if { $best eq {} } {
    utl::error FLW 974 "no free spare $master is left"
  }
  dict set assigned $index [lindex $best 0]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] [lindex $best 0]]
}

for { set round 0 } { $round < 10 } { incr round } {
  set improved 0
  for { set index 0 } { $index < $count } { incr index } {
    set master [lindex [lindex $::eco_gates $index] 0]

    # A free spare closer to the gate's pins
    set here [dict get $assigned $index]
    foreach inst [dict get $free $master] {
      if { [gate_cost $index [inst_point $inst]] < [gate_cost $index [inst_point $here]] } {
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
        dict lappend free $master $here
        dict set assigned $index $inst
        set here $inst
        set improved 1
      }
    }

    # A swap with another gate of the same master
    for { set other 0 } { $other < $count } { incr other } {
      if { $other == $index || [lindex [lindex $::eco_gates $other] 0] ne $master } {
        continue
      }
      set mine   [dict get $assigned $index]
      set theirs [dict get $assigned $other]
      set before [expr {[gate_cost $index [inst_point $mine]] + [gate_cost $other [inst_point $theirs]]}]
      dict set assigned $index $theirs
      dict set assigned $other $mine
      set after [expr {[gate_cost $index [inst_point $theirs]] + [gate_cost $other [inst_point $mine]]}]
      if { $after < $before } {
        set improved 1
      } else {
        dict set assigned $index $mine
        dict set assigned $other $theirs
      }
    }
  }
  if { !$improved } {
    break
  }
}

# ============================================================================
# Reconnection
# ============================================================================

# Wires of the frozen nets are kept for the incremental global route, which
# routes again every net whose pins change
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
proc touch { net } {
  global touched
  if { $net ne "NULL" } {
    dict set touched [$net getName] $net
  }
}

proc source_net { source } {
  lassign $source kind name
  if { $kind ne "net" } {
    utl::error FLW 975 "patch source $kind is not a net"
  }
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc reconnect { iterm net } {
  set old [$iterm getNet]
  set kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if { $kept } {
    $old setDoNotTouch 0
  }
  touch $old
  $iterm disconnect
  if { $kept } {
    $old setDoNotTouch 1
  }
  $iterm connect $net
  touch $net
}

set report {}
for { set index 0 } { $index < $count } { incr index } {
  lassign [lindex $::eco_gates $index] master output net_name pins
  set inst [dict get $assigned $index]
  $inst setDoNotTouch 0
  reconnect [$inst findITerm $output] [source_net [list net $net_name]]
  # A pin held low keeps its own tie
  foreach {pin source} $pins {
    if { [lindex $source 0] ne "low" } {
      reconnect [$inst findITerm $pin] [source_net $source]
    }
  }
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  lappend report [format "%-16s %-16s %9.2f %9.2f  %s" [$inst getName] $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net_name]
}
foreach point $::eco_points {
  lassign $point inst_name pin source
  set inst [$block findInst $inst_name]
  reconnect [$inst findITerm $pin] [source_net $source]
}
utl::info FLW 976 "spare cells used:\n[join $report \n]"
set file [open $::env(REPORTS_DIR)/6_0_eco_spares.rpt w]
puts $file [join $report \n]
close $file

foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 977 "[dict size $touched] nets to route again"
global_route -end_incremental -verbose

# ============================================================================
# Detailed routing
# ============================================================================

set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
if { [file size $drc_report] > 0 } {
  utl::error FLW 978 "detailed routing left violations, see $drc_report"
}

# Diodes would change the base layers, so a new antenna violation stops
# the stage
set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
if { $antennas_after > $antennas_before } {
  utl::error FLW 979 "$antennas_after nets break an antenna rule, $antennas_before before the change"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
