# ----------------------------------------------------------------------------
# eco_reset_repeaters.tcl
# Repeaters on the long wires of the partitions' reset fan-out
# ----------------------------------------------------------------------------

# Flat timing of top run 29 with partition run 30 (make check-flat-timing,
# func and bist at the slow corner) missed recovery by 0.065 ns at
# u_core0/g_slot[8].u_var/repetition, where the top's own timing, which
# reads the partition through its timing view, gave the path into
# u_core0/rst_n 0.180 ns of setup slack. The view has no derate, while flat
# timing derates the partition's 3.8 ns of clock latency to the register
# (early) and its 2.15 ns of reset fan-out (late): 0.245 ns on that path.
# Of the 4.0 ns from the top's reset synchronizer to u_core0/rst_n, 1.39 ns
# was one net of 3.7 mm of routed wire (net1137, 2.16 kOhm and 0.77 pF at
# the slow corner), which runs from the south band round u_core0 through the
# channel between the partitions, since the partitions block Metal1 to
# Metal5. Where the routed wire from a driver of the buffer chain to the
# partition's reset pin, or to the next buffer of the chain, is longer than
# repeater_length, that load moves behind a repeater at the halfway point of
# that route, whatever else the net drives. Each buffer of the chain is
# made at least chain_cell.
#
# The functional repair sizes a failing path only up to its margin on the
# top's own timing, which reads this path 0.245 ns better than flat timing
# does: in top run 31's second ECO the repeater took 0.9 ns of wire delay
# from the chain, the repair then left its buffers smaller than in run 29
# (sg13g2_buf_2 and buf_4 where run 29 had buf_8 and buf_16), and the path
# ended 0.04 ns earlier than in run 29, at +0.17 ns on the top's timing.
# The chain is sized here, ahead of the repair.
#
# The edit runs in the test-mode session, whose new cells are routed before
# the functional repair reads the extracted wires: made in the functional
# session (top run 31's first ECO), the new net had no wire there, the
# path read 1.2 ns too fast, the repair left the chain's cells at their
# sizes before run 29's repair, and the routed path missed setup by
# 0.095 ns. Sourced by eco_test_hold.tcl, which defines block.
set repeater_length 2000.0
set repeater_cell   sg13g2_buf_16
set chain_cell      sg13g2_buf_8
set small_cells     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Names of the cells resized here, which the session's legalization moves
# and whose nets it routes again
set ::reset_resized {}

# The routed wire of a net as edges between points, a via joining the
# points of its two layers
proc wire_edges { net } {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points [dict create]
  set edges {}
  set prev ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $::odb::dbWireDecoder_PATH } {
      set prev ""
    } elseif { $op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
      set id [$decoder getJunctionValue]
      set prev [expr {[dict exists $points $id] ? [dict get $points $id] : ""}]
    } elseif { $op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $prev ne "" && $prev ne $point } {
        lappend edges [list $prev $point]
      }
      dict set points [$decoder getJunctionId] $point
      set prev $point
    } elseif { $op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && $prev ne "" } {
      dict set points [$decoder getJunctionId] $prev
    }
  }
  return $edges
}

proc manhattan { p q } {
  return [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
}

# The point halfway along the wire from the point nearest one pin to the
# point nearest the other, and the length of that route
proc wire_halfway { edges from to } {
  set next [dict create]
  foreach edge $edges {
    lassign $edge p q
    dict lappend next $p $q
    dict lappend next $q $p
  }
  foreach end {from to} {
    set best ""
    foreach point [dict keys $next] {
      set d [manhattan $point [set $end]]
      if { $best eq "" || $d < $best } {
        set best $d
        set node($end) $point
      }
    }
  }
  if { ![info exists node(from)] } {
    return ""
  }
  # Breadth first from the driver's end, then back from the load's
  set parent [dict create $node(from) ""]
  set queue [list $node(from)]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue point]
    foreach q [dict get $next $point] {
      if { ![dict exists $parent $q] } {
        dict set parent $q $point
        lappend queue $q
      }
    }
  }
  if { ![dict exists $parent $node(to)] } {
    return ""
  }
  set route [list $node(to)]
  while { [dict get $parent [lindex $route 0]] ne "" } {
    set route [linsert $route 0 [dict get $parent [lindex $route 0]]]
  }
  set total 0
  for { set i 1 } { $i < [llength $route] } { incr i } {
    set total [expr {$total + [manhattan [lindex $route [expr {$i - 1}]] [lindex $route $i]]}]
  }
  set walked 0
  for { set i 1 } { $i < [llength $route] } { incr i } {
    set p [lindex $route [expr {$i - 1}]]
    set q [lindex $route $i]
    set length [manhattan $p $q]
    if { $walked + $length >= $total / 2.0 } {
      set f [expr {($total / 2.0 - $walked) / double($length)}]
      set x [expr {round([lindex $p 0] + $f * ([lindex $q 0] - [lindex $p 0]))}]
      set y [expr {round([lindex $p 1] + $f * ([lindex $q 1] - [lindex $p 1]))}]
      return [list $x $y $total]
    }
    set walked [expr {$walked + $length}]
  }
  return ""
}

proc iterm_xy { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# The net's driver among its pins, or NULL
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeaters 0
set reset_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst findITerm rst_n] eq "NULL" } {
    continue
  }
  incr reset_pins
  # Back from the pin through the buffer chain that drives it
  set load_iterm [$inst findITerm rst_n]
  while { 1 } {
    set net [$load_iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      break
    }
    set driver_iterm [net_driver $net]
    if { $driver_iterm eq "NULL" } {
      break
    }
    if { [$net getWire] ne "NULL" } {
      set halfway [wire_halfway [wire_edges $net] [iterm_xy $driver_iterm] [iterm_xy $load_iterm]]
      if { $halfway eq "" } {
        utl::error FLW 1019 "[$net getName]: no route between its pins in its wire"
      }
      lassign $halfway x y total
      if { $total >= $repeater_length * $dbu } {
        incr repeaters
        set cell [odb::dbInst_create $block $repeater_master reset_repeater_$repeaters]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block reset_repeater_net_$repeaters]
        $load_iterm disconnect
        $load_iterm connect $new_net
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $new_net
        utl::info FLW 1020 [format "%s/rst_n: repeater %s at (%.1f, %.1f) halfway along %s (%.0f um routed)" \
          [$inst getName] [$cell getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
          [$net getName] [expr {$total / double($dbu)}]]
      }
    }
    # On through a buffer, and no further
    set driver [$driver_iterm getInst]
    set master_name [[$driver getMaster] getName]
    if { ![string match sg13g2_buf_* $master_name] } {
      break
    }
    if { $master_name in $small_cells && [$driver getName] ni $::reset_resized } {
      $driver swapMaster [[ord::get_db] findMaster $chain_cell]
      lappend ::reset_resized [$driver getName]
      utl::info FLW 1022 "[$inst getName]/rst_n: [$driver getName] from $master_name to $chain_cell"
    }
    set load_iterm [$driver findITerm A]
  }
}
if { $reset_pins == 0 } {
  utl::error FLW 1018 "No partition reset pin (rst_n) found"
}
utl::info FLW 1021 "$repeaters repeaters and [llength $::reset_resized] resized buffers on the reset fan-out of $reset_pins partitions"
