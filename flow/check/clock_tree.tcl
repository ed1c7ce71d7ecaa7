# ----------------------------------------------------------------------------
# clock_tree.tcl
# Outline, utilization and clock tree figures of a level
# ----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)

set corner   $::env(CHECK_CORNER)
set db_file  $::env(RESULTS_DIR)/$::env(CHECK_DB)
set sdc_file $::env(RESULTS_DIR)/[file rootname $::env(CHECK_DB)].sdc
if { [info exists ::env(CHECK_SDC)] } {
  set sdc_file $::env(RESULTS_DIR)/$::env(CHECK_SDC)
}
foreach file [list $db_file $sdc_file] {
  if { ![file exists $file] } {
    puts "FAIL  clock tree: no file $file"
    utl::error FLW 955 "No file $file"
  }
}
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL  $message"
}

# ============================================================================
# Views
# ============================================================================

set libraries_key "[string toupper $corner]_LIB_FILES"
if { ![info exists ::env($libraries_key)] } {
  puts "FAIL  clock tree: no corner $corner ($libraries_key)"
  utl::error FLW 956 "No Liberty for the $corner corner"
}
foreach library $::env($libraries_key) {
  read_liberty $library
}
read_db $db_file
read_sdc $sdc_file

# Placement estimate of every net, clock nets included. The figures are the
# corner's own, without the analysis derates.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Outline and utilization
# ============================================================================

# Utilization is the standard-cell area, without fillers and decaps, over
# the area of the placement rows, which the flow cuts around every macro
# at its halo
set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" || ![string match CORE* [$master getType]] } {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if { $row_area <= 0.0 } {
  puts "FAIL  clock tree: no placement rows in $::env(CHECK_DB)"
  utl::error FLW 957 "No placement rows in $::env(CHECK_DB)"
}
set utilization [expr {100.0 * $cell_area / $row_area}]

# Partition channels of the top, between the two columns and the two rows
# of the 2 x 2 arrangement
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "aradec_core" } {
    lappend partitions $inst
  }
}
if { [llength $partitions] } {
  set boxes [lmap inst $partitions { $inst getBBox }]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set west_edge  -Inf
  set east_edge  Inf
  set south_edge -Inf
  set north_edge Inf
  foreach box $boxes {
    if { ([$box xMin] + [$box xMax]) / 2.0 < $middle_x } {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    if { ([$box yMin] + [$box yMax]) / 2.0 < $middle_y } {
      set south_edge [expr {max($south_edge, [$box yMax])}]
    } else {
      set north_edge [expr {min($north_edge, [$box yMin])}]
    }
  }
  set vertical_channel   [expr {($east_edge - $west_edge) / $dbu}]
  set horizontal_channel [expr {($north_edge - $south_edge) / $dbu}]
}

puts ""
puts "Outline of [$block getName] ($::env(CHECK_DB))"
puts [format "  %-28s %10.2f x %.2f um" die [um [$die dx]] [um [$die dy]]]
puts [format "  %-28s %10.2f x %.2f um" core [um [$core dx]] [um [$core dy]]]
puts [format "  %-28s %10.3f" "die aspect ratio" $ratio]
puts [format "  %-28s %10.0f um2" "standard cells" [expr {$cell_area / $dbu / $dbu}]]
puts [format "  %-28s %10.0f um2" "placement rows" [expr {$row_area / $dbu / $dbu}]]
puts [format "  %-28s %10.1f%%" "utilization of the rows" $utilization]
if { [llength $partitions] } {
  puts [format "  %-28s %10d" partitions [llength $partitions]]
  puts [format "  %-28s %10.2f um" "vertical channel" $vertical_channel]
  puts [format "  %-28s %10.2f um" "horizontal channel" $horizontal_channel]
}

# Limits: the partition is a 1.5:1 rectangle at 50% utilization, the top
# holds four partitions 2 x 2 with channels of at most 40 um
if { $::env(DESIGN_NAME) eq "aradec_core" } {
  if { abs($ratio - 1.5) > 0.02 * 1.5 } {
    fail [format "aspect ratio %.3f is off 1.5 by more than 2%%" $ratio]
  }
  if { $utilization < 45.0 || $utilization > 55.0 } {
    fail [format "utilization %.1f%% is outside 45 to 55%%" $utilization]
  }
} else {
  if { [llength $partitions] != 4 } {
    fail "[llength $partitions] partitions, not 4"
  } else {
    foreach {name width} [list vertical $vertical_channel horizontal $horizontal_channel] {
      if { $width > 40.0 || $width < 0.0 } {
        fail [format "%s partition channel is %.2f um, not within 0 to 40 um" $name $width]
      }
    }
  }

  # Supply taps: five on TopMetal2 for each supply net, one in each of its
  # bar segments along the north and south edges (aradec specification,
  # section 9). A segment is a TopMetal2 stripe of the net that is wider
  # than tall and lies on the north or south edge of the die.
  foreach name {VDD VSS} {
    set net      [$block findNet $name]
    set bterm    [$block findBTerm $name]
    set taps     {}
    set segments {}
    if { $bterm ne "NULL" } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2" } {
            lappend taps $box
          }
        }
      }
    }
    if { $net ne "NULL" } {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2" || [$sbox getDX] <= [$sbox getDY] } {
            continue
          }
          if { [$sbox yMin] == [$die yMin] || [$sbox yMax] == [$die yMax] } {
            lappend segments $sbox
          }
        }
      }
    }
    set per_segment {}
    foreach segment $segments {
      set count 0
      foreach tap $taps {
        set x [expr {([$tap xMin] + [$tap xMax]) / 2}]
        set y [expr {([$tap yMin] + [$tap yMax]) / 2}]
        if { $x >= [$segment xMin] && $x <= [$segment xMax] && $y >= [$segment yMin] && $y <= [$segment yMax] } {
          incr count
        }
      }
      lappend per_segment $count
    }
    puts [format "  %-28s %10d in %d bar segments (%s)" "$name taps" [llength $taps] [llength $segments] \
            [join $per_segment ", "]]
    if { [llength $taps] != 5 || [llength $segments] != 5 || [lsort -unique $per_segment] ne "1" } {
      fail "$name has [llength $taps] TopMetal2 taps in [llength $segments] bar segments ([join $per_segment ", "]),\
            not 5, one in each of 5"
    }
  }
}

# ============================================================================
# Clock tree
# ============================================================================

# Latency is the arrival of the active edge at each register clock pin, less
# the time of the source edge that launches it (half the period for a fall,
# as every clock has the default waveform). A pin counts for a clock only
# where that clock alone arrives, since the register search itself passes
# through the root muxes that case analysis closes. Clock gates are not
# sinks. Macro clock pins (SRAMs, partitions) are listed apart.
puts ""
puts "Clock tree of [$block getName] at the $corner corner, parasitics estimated from placement"
puts [format "  %-8s %-10s %7s %9s %9s %9s %9s" Clock Sinks Count "Min (ns)" "Mean" "Max" "Skew"]
set sinks_seen 0
set shared {}
foreach clock [all_clocks] {
  if { [$clock is_virtual] } {
    continue
  }
  set name [get_name $clock]
  set edges [list -rise_clock 0.0 -fall_clock [expr {[get_property $clock period] / 2.0}]]
  foreach group {registers macros} {
    set latencies {}
    foreach {option edge_time} $edges {
      foreach pin [all_registers -clock_pins $option $clock] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if { [string match *lgcp* [$master getName]] } {
          continue
        }
        set arriving [lmap other [get_property $pin clocks] { get_name $other }]
        if { $arriving ne [list $name] } {
          if { [llength $arriving] > 1 } {
            dict set shared [get_full_name $pin] $arriving
          }
          continue
        }
        if { [$master isBlock] != ($group eq "macros") } {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if { ![string is double -strict $arrival] } {
          fail "no clock arrival at [get_full_name $pin]"
          continue
        }
        lappend latencies [expr {$arrival - $edge_time}]
      }
    }
    if { ![llength $latencies] } {
      continue
    }
    incr sinks_seen [llength $latencies]
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "  %-8s %-10s %7d %9.3f %9.3f %9.3f %9.3f" $name $group [llength $latencies] $low $mean $high \
            [expr {$high - $low}]]
  }
}
if { !$sinks_seen } {
  fail "no register clock pin reached by a clock"
}
if { [dict size $shared] } {
  puts "  [dict size $shared] clock pins reached by several clocks are left out, such as\
        [lindex [dict keys $shared] 0] ([dict get $shared [lindex [dict keys $shared] 0]])"
}
puts ""

if { [llength $failures] } {
  puts "FAIL  clock tree and outline: [llength $failures] problems in $::env(CHECK_DB) at $corner"
  utl::error FLW 958 "outline or clock targets missed in $::env(CHECK_DB)"
}
puts "PASS  clock tree and outline: limits met in $::env(CHECK_DB) at $corner"
