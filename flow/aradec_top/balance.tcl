# ----------------------------------------------------------------------------
# balance.tcl
# Clock latency trims after the tree
# ----------------------------------------------------------------------------

# The tree builder balances each clock on its own and gated branches only
# coarsely. Sign-off holds the registers on port paths within 0.5 ns of
# their mean in every mode, and in the test modes one test clock runs all
# three trees through the root muxes. Delay cells are put in front of the
# early branches, before a leaf driver so that the leaves keep their slew.
# Arrivals are read from placement parasitics.

set ::balance_count 0

# An arrival is the mean of the slow corner's late and the fast corner's
# early arrival. Long clock wires scale less between the corners than the
# cells do, and trims at the slow corner alone left the merger's pointer
# registers 0.59 ns late against the mean at the fast corner in a trial.
proc balance_arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late in {"" INF -INF} || $early in {"" INF -INF} } {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc balance_mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max(1, [llength $values])}]
}

# The median serves for whole trees, where the test clock's falling-edge
# register reads half a period late
proc balance_median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Clock pins of the registers clocked by a clock
proc balance_register_pins { clock } {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
      continue
    }
    foreach found [get_property $pin clocks] {
      if { [get_name $found] eq $clock } {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# Clock pins of the registers at the far end of timed port paths
proc balance_port_pins { clock inputs outputs } {
  set pins [dict create]
  if { [llength $inputs] } {
    foreach path [find_timing_paths -from $inputs -group_path_count 5000 -endpoint_path_count 1] {
      set inst [[get_property $path endpoint] instance]
      set pin [get_pins -quiet [get_full_name $inst]/CLK]
      if { [llength $pin] } {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  if { [llength $outputs] } {
    foreach path [find_timing_paths -to $outputs -group_path_count 5000 -endpoint_path_count 50] {
      set pin [get_property $path startpoint]
      if { [get_name $pin] eq "CLK" } {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set clocked {}
  foreach pin [dict values $pins] {
    foreach found [get_property $pin clocks] {
      if { [get_name $found] eq $clock } {
        lappend clocked $pin
        break
      }
    }
  }
  return $clocked
}

# Delay cells in front of one pin, the last one inserted next to it. The
# cells' delay behind a clock net's slew is far from their table's first
# entries, so each cell is chosen by the arrival measured after the last.
proc balance_delay { pin delay } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  set goal [expr {[balance_arrival $pin] + $delay}]
  set cells 0
  while { $cells < 40 } {
    set left [expr {$goal - [balance_arrival $pin]}]
    if { $left < 0.2 } {
      break
    }
    set cell [expr {$left > 1.5 ? "sg13g2_dlygate4sd3_1" : $left > 0.8 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
    incr ::balance_count
    incr cells
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_trim_$::balance_count -net_name clock_trim_net_$::balance_count
    estimate_parasitics -placement
  }
  return $cells
}

# A register's own clock pin when its driver also feeds other tree cells,
# else the driver's clock input (a buffer's A, a clock gate's CLK)
proc balance_is_register { inst } {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

proc balance_driver_input { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && ![balance_is_register [$load getInst]] } {
      return $pin
    }
  }
  set inst [$driver getInst]
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if { $input ne "NULL" && ![[$inst getMaster] isBlock] } {
      return [get_pins [$inst getName]/$name]
    }
  }
  return ""
}

# ============================================================================
# Long clock wires
# ============================================================================

# Nets of a clock's tree below a net, through buffers, gates and muxes
proc balance_tree_nets { net } {
  set nets [list $net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if { ![$load isInputSignal] || [[$inst getMaster] isBlock] || [balance_is_register $inst] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend nets {*}[balance_tree_nets [$output getNet]]
    }
  }
  return $nets
}

# Repeaters evenly spaced from a driver's location to a load pin, each
# segment at most a length long
proc balance_repeaters { driver_x driver_y load x y length } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  set segments [expr {int(ceil($distance / $length))}]
  for { set step [expr {$segments - 1}] } { $step >= 1 } { incr step -1 } {
    set share [expr {double($step) / $segments}]
    incr ::balance_count
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load \
      -location [list [expr {($driver_x + $share * ($x - $driver_x)) / $dbu}] \
                      [expr {($driver_y + $share * ($y - $driver_y)) / $dbu}]] \
      -buffer_name clock_wire_$::balance_count -net_name clock_wire_net_$::balance_count
    set load [get_pins clock_wire_$::balance_count/A]
  }
  return [expr {$segments - 1}]
}

# The tree builder legalizes its buffers into the channels, up to 1.5 mm
# from the registers in the south band, where the BIST controller's clock
# pins saw 403 ps of slew at the typical corner in run 16. Registers
# farther than a length from their driver get a buffer next to them, and
# longer runs to other loads are split into equal segments.
proc balance_long_wires { clock length } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findNet $clock]
  set buffers 0
  foreach net [balance_tree_nets $root] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      lassign [$load getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      set pin [get_pins [$inst getName]/[[$load getMTerm] getName]]
      if { [balance_is_register $inst] } {
        if { $distance > $length } {
          lappend far $pin
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      } elseif { $distance > 2 * $length } {
        incr buffers [balance_repeaters $driver_x $driver_y $pin $x $y [expr {2 * $length}]]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }

    # Local buffer
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    incr ::balance_count
    incr buffers
    set name clock_leaf_$::balance_count
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name $name -net_name clock_leaf_net_$::balance_count
    incr buffers [balance_repeaters $driver_x $driver_y [get_pins $name/A] $x $y [expr {2 * $length}]]
  }
  utl::info FLW 957 "$clock: $buffers buffers on clock wires over $length um"
  estimate_parasitics -placement
}

# ============================================================================
# Port registers of one clock
# ============================================================================

# Clock-pin arrivals of the clock's registers below a net, and whether a
# partition hangs below it
proc balance_below { net registers } {
  set arrivals {}
  set macro 0
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    if { [[$inst getMaster] isBlock] } {
      set macro 1
    } elseif { [balance_is_register $inst] } {
      set name [get_full_name [get_pins [$inst getName]/[[$load getMTerm] getName]]]
      if { [dict exists $registers $name] } {
        set arrival [balance_arrival [dict get $registers $name]]
        if { $arrival ne "" } {
          lappend arrivals $arrival
        }
      }
    } else {
      set output [$inst getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lassign [balance_below [$output getNet] $registers] more below
        lappend arrivals {*}$more
        set macro [expr {$macro || $below}]
      }
    }
  }
  return [list $arrivals $macro]
}

# From the root down, each branch without a partition whose latest register
# is early gets delay at its input, so that branch's latest register lands
# on the target, and the branches below it are then trimmed the same way
proc balance_branches { net registers target } {
  set cells 0
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$load getMTerm] getName]]
    if { [balance_is_register $inst] } {
      if { [dict exists $registers [get_full_name $pin]] } {
        set arrival [balance_arrival $pin]
        if { $arrival ne "" && $arrival < $target - 0.15 } {
          incr cells [balance_delay $pin [expr {$target - $arrival}]]
        }
      }
      continue
    }
    set output [$inst getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    lassign [balance_below [$output getNet] $registers] arrivals macro
    if { [llength $arrivals] == 0 } {
      continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    if { !$macro && $latest < $target - 0.15 } {
      incr cells [balance_delay $pin [expr {$target - $latest}]]
    }
    incr cells [balance_branches [$output getNet] $registers $target]
  }
  return $cells
}

# Every register of the clock is trimmed to within a tolerance of its
# latest port leaf, in two rounds. Sign-off holds the port registers to
# the mean of all the clock's registers, and run 16 trimmed the port
# leaves alone: the early half of the tree then pulled that mean 0.76 ns
# below the merger's output registers, and left 1.5 ns of skew between
# the merger's clock gates and its own pointer registers.
proc balance_port_leaves { clock inputs outputs tolerance } {
  set registers [dict create]
  foreach pin [balance_register_pins $clock] {
    dict set registers [get_full_name $pin] $pin
  }
  set root [[ord::get_db_block] findNet $clock]
  for { set round 1 } { $round <= 2 } { incr round } {
    estimate_parasitics -placement
    set latest 0.0
    set leaves [dict create]
    foreach pin [balance_port_pins $clock $inputs $outputs] {
      set arrival [balance_arrival $pin]
      set input [balance_driver_input $pin]
      if { $arrival ne "" && $input ne "" } {
        dict lappend leaves [get_full_name $input] $arrival
      }
    }
    if { [dict size $leaves] == 0 } {
      utl::warn FLW 950 "$clock: no port registers found"
      return
    }
    dict for {name arrivals} $leaves {
      set latest [expr {max($latest, [balance_mean $arrivals])}]
    }

    # The target stays that of the first round
    if { $round == 1 } {
      set target [expr {$latest - $tolerance}]
    }
    set cells [balance_branches $root $registers $target]
    set arrivals {}
    foreach pin [dict values $registers] {
      set arrival [balance_arrival $pin]
      if { $arrival ne "" } {
        lappend arrivals $arrival
      }
    }
    utl::info FLW 951 [format "%s round %d: %d port leaves, latest %.3f ns, target %.3f ns, %d delay cells, registers %.3f to %.3f ns, mean %.3f ns" \
      $clock $round [dict size $leaves] $latest $target $cells [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [balance_mean $arrivals]]
  }
}

# ============================================================================
# Test clock
# ============================================================================

# Mean arrival of a clock's registers in the test modes: the functional
# arrival moved by the difference between the test clock at the root mux's
# test input and the functional clock at its functional input
proc balance_test_mean { clock muxes } {
  set offsets {}
  foreach mux $muxes {
    set functional [balance_arrival [get_pins $mux/A0]]
    set test [balance_arrival [get_pins $mux/A1]]
    lappend offsets [expr {$test - $functional}]
  }
  set arrivals {}
  foreach pin [balance_register_pins $clock] {
    set arrival [balance_arrival $pin]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  return [expr {[balance_median $arrivals] + [balance_mean $offsets]}]
}

# Nets of the test clock's own tree whose loads lead to its registers only,
# away from the root muxes' test inputs
proc balance_leads_to_mux { net muxes } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$inst getName] in $muxes } {
      return 1
    }
    set output [$inst getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL" && ![balance_is_register $inst] && ![[$inst getMaster] isBlock] } {
      if { [balance_leads_to_mux [$output getNet] $muxes] } {
        return 1
      }
    }
  }
  return 0
}

proc balance_own_loads { net muxes } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$inst getName] in $muxes } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL" && ![balance_is_register $inst] \
           && ![[$inst getMaster] isBlock] && [balance_leads_to_mux [$output getNet] $muxes] } {
      lappend loads {*}[balance_own_loads [$output getNet] $muxes]
    } else {
      lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc balance_mux_cells { pattern } {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [string match sg13g2_mux2* [[$inst getMaster] getName]] } {
      lappend muxes [$inst getName]
    }
  }
  return $muxes
}

proc balance_test_clock { test_clock decode_clock fabric_clock } {
  estimate_parasitics -placement
  set decode_muxes [balance_mux_cells *u_dec_clk_mux/u_cell]
  set fabric_muxes [balance_mux_cells *u_hclk_mux/u_cell]

  # Decode muxes to one test offset
  # The tree builder clones the decode clock's root mux for the west and
  # east ends of the channel and puts its insertion delay ahead of the
  # original and behind the clones. The test clock reached the south
  # band's registers 3.3 ns before the loader and the merger in run 20u,
  # so each mux's test input is delayed to the latest offset.
  set offsets [dict create]
  foreach mux $decode_muxes {
    dict set offsets $mux [expr {[balance_arrival [get_pins $mux/A1]] - [balance_arrival [get_pins $mux/A0]]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $offsets]]
  set mux_cells 0
  dict for {mux offset} $offsets {
    utl::info FLW 965 [format "%s: test offset %.3f ns, latest %.3f ns" $mux $offset $latest]
    incr mux_cells [balance_delay [get_pins $mux/A1] [expr {$latest - $offset}]]
  }
  utl::info FLW 966 "test mode: $mux_cells delay cells on the decode muxes' test inputs"
  estimate_parasitics -placement

  set decode_mean [balance_test_mean $decode_clock $decode_muxes]
  set fabric_mean [balance_test_mean $fabric_clock $fabric_muxes]
  set test_arrivals {}
  foreach pin [balance_register_pins $test_clock] {
    set arrival [balance_arrival $pin]
    if { $arrival ne "" } {
      lappend test_arrivals $arrival
    }
  }
  set test_mean [balance_median $test_arrivals]
  utl::info FLW 952 [format "test mode medians: %s %.3f ns, %s %.3f ns, %s %.3f ns" \
    $decode_clock $decode_mean $fabric_clock $fabric_mean $test_clock $test_mean]

  # Test clock's own registers, on the branches that do not lead to a mux
  set port_net [[ord::get_db_block] findNet $test_clock]
  set loads [balance_own_loads $port_net [concat $decode_muxes $fabric_muxes]]
  set test_cells 0
  if { [llength $loads] } {
    set delay [expr {$decode_mean - $test_mean}]
    foreach load $loads {
      incr test_cells [balance_delay $load $delay]
    }
  }

  # Fabric tree, on the root mux's test input only
  set fabric_cells 0
  foreach mux $fabric_muxes {
    incr fabric_cells [balance_delay [get_pins $mux/A1] [expr {$decode_mean - $fabric_mean}]]
  }

  utl::info FLW 953 "test mode: $fabric_cells delay cells on the fabric tree, $test_cells on [llength $loads] branches of the test clock"

  estimate_parasitics -placement
  utl::info FLW 954 [format "after: %s %.3f ns, %s %.3f ns" \
    $decode_clock [balance_test_mean $decode_clock $decode_muxes] \
    $fabric_clock [balance_test_mean $fabric_clock $fabric_muxes]]
  set test_arrivals {}
  foreach pin [balance_register_pins $test_clock] {
    set arrival [balance_arrival $pin]
    if { $arrival ne "" } {
      lappend test_arrivals $arrival
    }
  }
  utl::info FLW 955 [format "after: %s %.3f ns" $test_clock [balance_median $test_arrivals]]
}
