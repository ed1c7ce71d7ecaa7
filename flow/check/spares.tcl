# ----------------------------------------------------------------------------
# spares.tcl
# Spare group contents, ties and density of a level
# ----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)

set db_file $::env(RESULTS_DIR)/$::env(CHECK_DB)
if { ![file exists $db_file] } {
  puts "FAIL  spares: no database $db_file"
  utl::error FLW 953 "No database $db_file"
}
read_db $db_file

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set pitch    150.0
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL  $message"
}

# Whether a net carries a constant: driven by a tie cell, directly or
# through buffers that repair has put on a wide tie net
proc tied { net } {
  for { set hops 0 } { $net ne "NULL" && $hops < 8 } { incr hops } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [regexp {_tie(hi|lo)$} $master] } {
      return 1
    }
    if { ![regexp {_buf_} $master] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# ============================================================================
# Groups
# ============================================================================

# One group: two NAND2, two NOR2, two inverters, a mux and a scan flop, by
# master name. Tie cells of the group are not counted.
set wanted {nand2 2 nor2 2 inv 2 mux2 1 scan_flop 1}
proc function_of { master } {
  set name [$master getName]
  foreach {function pattern} {nand2 {^sg13g2_nand2_\d+$} nor2 {^sg13g2_nor2_\d+$} inv {^sg13g2_inv_\d+$}
                              mux2 {^sg13g2_mux2_\d+$} scan_flop {^sg13g2_sdf}} {
    if { [regexp $pattern $name] } {
      return $function
    }
  }
  if { [regexp {_tie(hi|lo)$} $name] } {
    return tie
  }
  return other
}

set groups {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_\d+)_} [$inst getName] -> group] } {
    dict lappend groups $group $inst
  }
}
if { ![dict size $groups] } {
  fail "no spare groups (spare_<n>_*) in $::env(CHECK_DB)"
}

# Contents and ties of each group. The flop's clock pin may join the clock
# tree. Every other input must be tied.
set complete {}
set incomplete 0
dict for {group members} $groups {
  set found {}
  set problems {}
  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  foreach inst $members {
    set function [function_of [$inst getMaster]]
    if { $function eq "tie" } {
      continue
    }
    if { $function eq "other" } {
      lappend problems "[$inst getName] is [[$inst getMaster] getName]"
      continue
    }
    dict incr found $function
    if { ![$inst isPlaced] } {
      lappend problems "[$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$mterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" } {
        continue
      }
      if { ![tied [$iterm getNet]] } {
        lappend problems "[$inst getName]/[$mterm getName] is not tied"
      }
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr cells
  }
  foreach {function number} $wanted {
    set have [expr {[dict exists $found $function] ? [dict get $found $function] : 0}]
    if { $have != $number } {
      lappend problems "$have $function of $number"
    }
  }
  if { [llength $problems] } {
    fail "$group incomplete: [join [lrange $problems 0 3] {, }]"
    incr incomplete
  } else {
    dict set complete $group [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
  }
}

# ============================================================================
# Density
# ============================================================================

# Placeable area is the area of the placement rows, which the flow cuts
# around every macro at its halo
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set row_um2  [expr {$row_area / $dbu / $dbu}]
set required [expr {int(floor($row_um2 / ($pitch * $pitch)))}]
if { [dict size $complete] < $required } {
  fail "[dict size $complete] complete groups for [format %.0f $row_um2] um2 of rows, fewer than $required"
}

# Every square of the grid from the core's south-west corner whose area
# is at least half rows holds a complete group
proc row_cover { box } {
  lassign $box x0 y0 x1 y1
  set covered 0.0
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1
    set width  [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set height [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if { $width > 0 && $height > 0 } {
      set covered [expr {$covered + double($width) * $height}]
    }
  }
  return $covered
}

set core  [$block getCoreArea]
set step  [expr {round($pitch * $dbu)}]
set squares 0
set empty {}
for { set y [$core yMin] } { $y < [$core yMax] } { incr y $step } {
  for { set x [$core xMin] } { $x < [$core xMax] } { incr x $step } {
    set box [list $x $y [expr {min($x + $step, [$core xMax])}] [expr {min($y + $step, [$core yMax])}]]
    if { [row_cover $box] < 0.5 * $step * $step } {
      continue
    }
    incr squares
    set served 0
    foreach centre [dict values $complete] {
      lassign $centre cx cy
      if { $cx >= $x && $cx < $x + $step && $cy >= $y && $cy < $y + $step } {
        set served 1
        break
      }
    }
    if { !$served } {
      lappend empty "([format %.0f [expr {$x / double($dbu)}]], [format %.0f [expr {$y / double($dbu)}]])"
    }
  }
}
if { [llength $empty] } {
  fail "[llength $empty] of $squares squares of rows hold no complete group, at [join [lrange $empty 0 5] {, }]"
}

# Largest distance from the rows to the nearest complete group, every
# 10 um along the middle of each row
set grain   [expr {round(10.0 * $dbu)}]
set longest 0.0
set far     {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2.0}]
  for { set x [expr {$x0 + $grain / 2.0}] } { $x < $x1 } { set x [expr {$x + $grain}] } {
    set nearest Inf
    foreach centre [dict values $complete] {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if { $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $longest } {
      set longest $nearest
      set far [list $x $y]
    }
  }
}

# ============================================================================
# Report
# ============================================================================

proc um { value } {
  return [format %.0f [expr {$value / double($::dbu)}]]
}

puts ""
puts "Spare groups of [$block getName] ($::env(CHECK_DB))"
puts [format "  %-34s %12s" "groups named spare_<n>" [dict size $groups]]
puts [format "  %-34s %12s" "complete, inputs tied" [dict size $complete]]
puts [format "  %-34s %12.0f" "placement rows (um2)" $row_um2]
puts [format "  %-34s %12s" "groups required (one per 22,500)" $required]
puts [format "  %-34s %12s" "squares at least half rows" $squares]
puts [format "  %-34s %12s" "squares without a group" [llength $empty]]
if { [llength $far] } {
  puts [format "  %-34s %12s" "farthest row point (um)" "([um [lindex $far 0]], [um [lindex $far 1]])"]
  puts [format "  %-34s %12.1f" "its distance to a group (um)" [expr {$longest / $dbu}]]
}
puts ""

if { [llength $failures] } {
  puts "FAIL  spares: [llength $failures] problems in $::env(CHECK_DB)"
  utl::error FLW 954 "spare targets missed in $::env(CHECK_DB)"
}
puts "PASS  spares: [dict size $complete] complete groups, every square of rows served"
