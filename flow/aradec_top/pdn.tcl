# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the top
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set die       [$block getDieArea]
set die_x     [expr {[$die xMax] / double($dbu)}]
set die_y     [expr {[$die yMax] / double($dbu)}]

# ============================================================================
# TopMetal2 bars and taps
# ============================================================================

# Each die edge carries five bar segments, VDD and VSS alternating, and the
# north edge starts with VDD where the south edge starts with VSS. Every
# vertical line thus meets a bar of its own net at exactly one end, and
# each net has three segments on one edge and two on the other.
set bar            $::env(TOP_BAR)
set bar_gap        $::env(TOP_BAR_GAP)
set segments       5
set segment_length [expr {$die_x / $segments}]
set bar_nets       [dict create north {VDD VSS VDD VSS VDD} south {VSS VDD VSS VDD VSS}]
set bar_rows       [dict create north [list [expr {$die_y - $bar}] $die_y] south [list 0.0 $bar]]

# Coordinates go onto the kit's 5 nm manufacturing grid. Rounded to 1 nm,
# 32 of the supply's TopMetal2 shapes (drawing and pin) fell off that grid
# in the top's DRC stand-in on run 21.
proc micron { value } {
  global dbu
  set grid [expr {$dbu / 200}]
  return [expr {round($value * $dbu / double($grid)) * $grid}]
}

# The net of the bar segment that holds [west, east] at an edge, or none
# where the span reaches into the gap between two segments
proc bar_net { edge west east } {
  global bar_nets segment_length bar_gap
  set index [expr {int(floor(($west + $east) / 2.0 / $segment_length))}]
  set from  [expr {$index * $segment_length + $bar_gap / 2.0}]
  set to    [expr {($index + 1) * $segment_length - $bar_gap / 2.0}]
  if { $west < $from || $east > $to } {
    return ""
  }
  return [lindex [dict get $bar_nets $edge] $index]
}

set wires [dict create]
foreach net {VDD VSS} {
  dict set wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}

dict for {edge nets} $bar_nets {
  lassign [dict get $bar_rows $edge] south north
  for {set index 0} {$index < $segments} {incr index} {
    set net  [lindex $nets $index]
    set west [expr {$index * $segment_length + $bar_gap / 2.0}]
    set east [expr {($index + 1) * $segment_length - $bar_gap / 2.0}]
    odb::dbSBox_create [dict get $wires $net] $top_metal [micron $west] [micron $south] \
      [micron $east] [micron $north] STRIPE

    # One tap the width of the bar in the middle of the segment, so that
    # each supply net has five taps, three on one edge and two on the
    # other (aradec specification, section 9)
    set bterm [$block findBTerm $net]
    if { $bterm eq "NULL" } {
      set bterm [odb::dbBTerm_create [$block findNet $net] $net]
      $bterm setIoType INOUT
      $bterm setSigType [[$block findNet $net] getSigType]
    }
    set middle [expr {($west + $east) / 2.0}]
    set pin    [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal [micron [expr {$middle - $bar / 2.0}]] [micron $south] \
      [micron [expr {$middle + $bar / 2.0}]] [micron $north]
    $pin setPlacementStatus FIRM
  }
}

# ============================================================================
# TopMetal2 lines
# ============================================================================

# A line lies on each TopMetal1 supply strap of the partitions, 3 um wider
# on either side, and runs from bar to bar over both rows and the centre
# channel. Both rows keep the partition's x axis (R0 and MX), so a strap
# lies at the same offset from the west edge in each. The vertical channel
# gets one line of each net for its own rows.
set overhang 3.0
set lines    {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "aradec_core" } {
    continue
  }
  set origin [expr {[[$inst getBBox] xMin] / double($dbu)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] ne "TopMetal1" } {
          continue
        }
        set west [expr {$origin + [$box xMin] / double($dbu) - $overhang}]
        set east [expr {$origin + [$box xMax] / double($dbu) + $overhang}]
        lappend lines [list $west $east [$net getName]]
      }
    }
  }
}

# Vertical channel
# Its two lines are fed from one bar each, over the full height of the die,
# and run 14 dropped 1.06% at the channel's far end with lines of the
# partitions' width. They now fill the channel, 5 um from their neighbours,
# the wider one on the supply that dropped more.
lassign [dict get [database_floorplan] vertical] gap_west - gap_east -
set spacing    5.04
set centre     [expr {($gap_west + $gap_east) / 2.0}]
set west_limit [expr {$gap_west - 20.0}]
set east_limit [expr {$gap_east + 20.0}]
foreach line $lines {
  lassign $line west east
  if { $east < $centre } {
    set west_limit [expr {max($west_limit, $east + $spacing)}]
  } else {
    set east_limit [expr {min($east_limit, $west - $spacing)}]
  }
}
lappend lines [list $west_limit [expr {$centre - $spacing / 2.0}] VDD]
lappend lines [list [expr {$centre + $spacing / 2.0}] $east_limit VSS]
set lines [lsort -unique -real -index 0 $lines]

# TopMetal2 wider than 5 um keeps 5 um to its neighbours over long runs
set previous ""
foreach line $lines {
  lassign $line west east net
  if { $previous ne "" && $west - [lindex $previous 1] < 5.0 } {
    utl::error FLW 920 "TopMetal2 lines at [lindex $previous 1] and $west um are under 5 um apart"
  }
  set previous $line

  set south [expr {[bar_net south $west $east] eq $net ? 0.0 : $bar + $bar_gap}]
  set north [expr {[bar_net north $west $east] eq $net ? $die_y : $die_y - $bar - $bar_gap}]
  odb::dbSBox_create [dict get $wires $net] $top_metal [micron $west] [micron $south] \
    [micron $east] [micron $north] STRIPE
}
utl::info FLW 921 "[llength $lines] TopMetal2 lines over the partitions and the vertical channel"

# ============================================================================
# Grids
# ============================================================================

# Metal1 rails in the channels and the band, tied by via stacks to the
# TopMetal2 lines that cross them. The stacks are single cuts, so that
# their pads leave the routing tracks of the centre channel free.
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins

define_pdn_grid -name top_metal -existing
add_pdn_connect -grid top_metal -layers {Metal1 TopMetal2} -max_rows 1 -max_columns 1 \
  -fixed_vias {Via1_XX Via2_XX Via3_XX Via4_XX TopVia1EWNS TopVia2EWNS}

# TopVia2 along the whole overlap of each line with the partition straps
define_pdn_grid -name partitions -macro -cells aradec_core
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
