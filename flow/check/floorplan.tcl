# ----------------------------------------------------------------------------
# floorplan.tcl
# Floorplan and scan targets of the placed partition
# ----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)

read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set halo     [expr {round($::env(MACRO_HALO) * $dbu)}]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc pass { message } {
  puts "pass  $message"
}

proc um { value } {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Macro box grown by the halo and clipped to the core: {x0 y0 x1 y1}
proc keep_out { inst } {
  set box [$inst getBBox]
  return [list [expr {max([$box xMin] - $::halo, [$::core xMin])}] \
               [expr {max([$box yMin] - $::halo, [$::core yMin])}] \
               [expr {min([$box xMax] + $::halo, [$::core xMax])}] \
               [expr {min([$box yMax] + $::halo, [$::core yMax])}]]
}

proc overlap_area { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Point of a macro's master (database units) on the die, for the
# orientations that the floorplan uses
proc on_die { inst x y } {
  set box    [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0   { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX   { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    R90  { return [list [expr {[$box xMin] + $height - $y}] [expr {[$box yMin] + $x}]] }
    R270 { return [list [expr {[$box xMin] + $y}] [expr {[$box yMin] + $width - $x}]] }
  }
  error "orientation [$inst getOrient] of [$inst getName] is not one the floorplan uses"
}

set macros {}
foreach wrapper {u_e0 u_e1 u_e2 u_l u_d} {
  dict set macros $wrapper [macro_under $wrapper]
}

# ============================================================================
# Outline
# ============================================================================

set ratio [expr {double([$die xMax] - [$die xMin]) / ([$die yMax] - [$die yMin])}]
if { abs($ratio - 1.5) > 0.01 } {
  fail "outline [um [$die xMax]] x [um [$die yMax]] um is [format %.3f $ratio]:1, not 1.5:1"
} else {
  pass "outline [um [$die xMax]] x [um [$die yMax]] um, [format %.3f $ratio]:1"
}

# ============================================================================
# Utilization
# ============================================================================

# Standard cell area over the core less the macros and their halos. The
# final partition fills 50% of it, decap and fillers aside. The clock tree
# and repair buffers add 20% to the placed cells (run 11: 1,086,612 placed,
# 1,307,598 um2 final), so the placed share is held to 41.5%, within 3 points.
set placed_target 41.5
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set boxes [lmap inst [dict values $macros] { keep_out $inst }]
set blocked 0.0
foreach box $boxes {
  set blocked [expr {$blocked + [overlap_area $box $box]}]
}
foreach a $boxes {
  foreach b $boxes {
    if { $a ne $b } {
      set blocked [expr {$blocked - [overlap_area $a $b] / 2.0}]
    }
  }
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set free [expr {[overlap_area $core_box $core_box] - $blocked}]
set utilization [expr {100.0 * $cell_area / $free}]
set cell_um2 [format %.0f [expr {$cell_area / $dbu / $dbu}]]
set free_um2 [format %.0f [expr {$free / $dbu / $dbu}]]
if { abs($utilization - $placed_target) > 3.0 } {
  fail "utilization [format %.1f $utilization]% ($cell_um2 of $free_um2 um2) is outside [expr {$placed_target - 3}] to [expr {$placed_target + 3}]%"
} else {
  pass "utilization [format %.1f $utilization]% ($cell_um2 of $free_um2 um2)"
}

# ============================================================================
# Macros
# ============================================================================

# Orientation and side of each SRAM, pins facing the middle of the core
set e0 [dict get $macros u_e0]
set e1 [dict get $macros u_e1]
set e2 [dict get $macros u_e2]
set l  [dict get $macros u_l]
set d  [dict get $macros u_d]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set rules [list \
  u_e0 MX   [expr {[[$e0 getBBox] xMin] == [$core xMin] && [[$e0 getBBox] yMin] == [$core yMin]}] "south-west corner" \
  u_e1 MX   [expr {[[$e1 getBBox] xMax] == [$core xMax] && [[$e1 getBBox] yMin] == [$core yMin]}] "south-east corner" \
  u_e2 R0   [expr {[[$e2 getBBox] yMax] == [$core yMax] &&
                   abs(([[$e2 getBBox] xMin] + [[$e2 getBBox] xMax]) / 2.0 - $centre) < $dbu}] "north edge, centred" \
  u_l  R90  [expr {[[$l getBBox] xMin] == [$core xMin] && [[$l getBBox] yMin] >= [[$e0 getBBox] yMax] + 2 * $halo}] "west edge, above E0" \
  u_d  R270 [expr {[$core xMax] - [[$d getBBox] xMax] <= 1000 && [[$d getBBox] yMin] >= [[$e1 getBBox] yMax] + 2 * $halo}] "east edge, above E1" \
]
foreach {wrapper orient placed side} $rules {
  set inst [dict get $macros $wrapper]
  if { [$inst getOrient] ne $orient || !$placed } {
    fail "$wrapper is [$inst getOrient] at ([um [[$inst getBBox] xMin]], [um [[$inst getBBox] yMin]]), not $orient on the $side"
  } else {
    pass "$wrapper $orient on the $side"
  }
}

# Keep-outs: the flow's halo, and no standard cell within it
if { $::env(MACRO_HALO) != 20 } {
  fail "macro halo is $::env(MACRO_HALO) um, not 20 um"
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keep $boxes {
    if { [overlap_area $cell $keep] > 0 } {
      incr intruders
    }
  }
}
if { $intruders } {
  fail "$intruders standard cells lie within a macro's 20 um keep-out"
} else {
  pass "no standard cell within 20 um of a macro"
}

# Supply bars: every Metal4 bar of every SRAM carries vias up to Metal5
set cuts {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach shape [$wire getWires] {
      if { ![$shape isVia] } {
        continue
      }
      set via [$shape getBlockVia]
      if { $via eq "NULL" } {
        set via [$shape getTechVia]
      }
      if { [[$via getBottomLayer] getName] eq "Metal4" } {
        lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set bars 0
set bare {}
dict for {wrapper inst} $macros {
  foreach term [[$inst getMaster] getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if { [[$shape getTechLayer] getName] ne "Metal4" } {
          continue
        }
        lassign [on_die $inst [$shape xMin] [$shape yMin]] x0 y0
        lassign [on_die $inst [$shape xMax] [$shape yMax]] x1 y1
        set bar [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        set count 0
        foreach cut $cuts {
          if { [overlap_area $bar $cut] > 0 } {
            incr count
          }
        }
        incr bars
        if { $count == 0 } {
          lappend bare "$wrapper [$term getName] at ([um [lindex $bar 0]], [um [lindex $bar 1]])"
        }
      }
    }
  }
}
if { [llength $bare] } {
  fail "[llength $bare] of $bars SRAM supply bars have no via: [lrange $bare 0 4]"
} else {
  pass "all $bars SRAM supply bars carry vias ([llength $cuts] Metal4 vias)"
}

# ============================================================================
# Ports
# ============================================================================

# All on the north edge, clear of the SRAM keep-outs, load group west of E2
# and output group east of it
set west_limit [expr {[[$l getBBox] xMax] + $halo}]
set east_limit [expr {[[$d getBBox] xMin] - $halo}]
set e2_west    [expr {[[$e2 getBBox] xMin] - $halo}]
set e2_east    [expr {[[$e2 getBBox] xMax] + $halo}]
set misplaced {}
set signal_ports 0
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  set name [$term getName]
  set box  [$term getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if { [$box yMax] != [$die yMax] } {
    lappend misplaced "$name off the north edge"
  } elseif { $x < $west_limit || $x > $east_limit || ($x > $e2_west && $x < $e2_east) } {
    lappend misplaced "$name over a macro keep-out"
  } elseif { [string match {ld_*} $name] || [string match {cfg_*} $name] } {
    if { $x > $e2_west } {
      lappend misplaced "$name east of E2"
    }
  } elseif { [string match {dq_*} $name] } {
    if { $x < $e2_east } {
      lappend misplaced "$name west of E2"
    }
  }
  if { $layer ni {Metal2 Metal3 Metal4 Metal5} } {
    lappend misplaced "$name on $layer"
  }
}
if { [llength $misplaced] } {
  fail "[llength $misplaced] ports misplaced: [lrange $misplaced 0 4]"
} else {
  pass "$signal_ports ports on the north edge in their groups"
}

# ============================================================================
# Routing layers
# ============================================================================

if { $::env(MAX_ROUTING_LAYER) ne "Metal5" } {
  fail "signal routing reaches $::env(MAX_ROUTING_LAYER), not Metal5"
} else {
  pass "signal routing on $::env(MIN_ROUTING_LAYER) to Metal5"
}

# ============================================================================
# Scan
# ============================================================================

# Every register is a scan flop. Clock gates are latches and stay as they
# are. Spare flops, whose scan input is tied, belong to no chain.
proc tied_off { net } {
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [string match {*tie*} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set plain 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match {*lgcp*} [$master getName]] } {
    continue
  }
  if { [$inst findITerm SCE] eq "NULL" } {
    incr plain
  } elseif { ![tied_off [[$inst findITerm SCD] getNet]] } {
    lappend flops $inst
  }
}
if { $plain } {
  fail "$plain registers are not scan flops"
} else {
  pass "[llength $flops] registers, all scan flops"
}

# Chains, once stitched: four from scan_in to scan_out, through every flop.
# Repair buffers may stand between one flop and the next.
proc next_on_chain { net } {
  if { $net eq "NULL" } {
    return ""
  }
  for { set hops 0 } { $hops < 16 } { incr hops } {
    set buffer ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        return [$iterm getInst]
      }
      if { [$iterm isInputSignal] && [regexp {_(buf|dlygate)} [$master getName]] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer eq "" } {
      return ""
    }
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Whether the port is reached from the net through buffers alone. The last
# flop of a chain also drives logic, so every buffer on the way is followed.
proc port_on_net { net name } {
  set pending [list $net]
  for { set hops 0 } { $hops < 16 && [llength $pending] } { incr hops } {
    set next {}
    foreach current $pending {
      if { [lsearch -exact [lmap term [$current getBTerms] { $term getName }] $name] >= 0 } {
        return 1
      }
      foreach iterm [$current getITerms] {
        if { [$iterm isInputSignal] && [regexp {_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]] } {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

set chain_starts {}
foreach index {0 1 2 3} {
  set first [next_on_chain [[$block findBTerm "scan_in\[$index\]"] getNet]]
  if { $first ne "" } {
    dict set chain_starts $index $first
  }
}
if { ![dict size $chain_starts] } {
  puts "note  scan chains are not stitched yet"
} else {
  set reached 0
  foreach index {0 1 2 3} {
    if { ![dict exists $chain_starts $index] } {
      fail "scan_in\[$index\] starts no chain"
      continue
    }
    set inst [dict get $chain_starts $index]
    set length 0
    while { $inst ne "" && $length <= [llength $flops] } {
      incr length
      set net  [[$inst findITerm Q] getNet]
      set inst [next_on_chain $net]
    }
    if { ![port_on_net $net "scan_out\[$index\]"] } {
      fail "chain $index does not end on scan_out\[$index\]"
    }
    incr reached $length
  }
  if { $reached != [llength $flops] } {
    fail "chains hold $reached of [llength $flops] scan flops"
  } else {
    pass "four chains hold all [llength $flops] scan flops"
  }
}

if { [llength $failures] } {
  utl::error FLW 930 "[llength $failures] floorplan targets missed in $::env(CHECK_DB)"
}
utl::info FLW 931 "floorplan and scan targets met in $::env(CHECK_DB)"
