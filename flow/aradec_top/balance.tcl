# ----------------------------------------------------------------------------
# balance.tcl
# Clock latency trims after the tree
# ----------------------------------------------------------------------------

# The tree builder balances each clock on its own and gated branches only
# coarsely. Sign-off holds the registers on port paths within 0.5 ns of
# their mean in every mode, and in the test modes one test clock runs all
# three trees through the root muxes. Delay cells are put in front of the
# early branches, before a leaf driver so that the leaves keep their slew.
# Arrivals are read at the slow corner from placement parasitics.

set ::balance_count 0

proc balance_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival in {"" INF -INF} } {
    return ""
  }
  return $arrival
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
# Port registers of one clock
# ============================================================================

# Leaves whose port registers arrive early get delay ahead of their driver,
# up to the latest leaf's mean less a tolerance, in two rounds
proc balance_port_leaves { clock inputs outputs tolerance } {
  for { set round 1 } { $round <= 2 } { incr round } {
    estimate_parasitics -placement
    set leaves [dict create]
    foreach pin [balance_port_pins $clock $inputs $outputs] {
      set arrival [balance_arrival $pin]
      set input [balance_driver_input $pin]
      if { $arrival eq "" || $input eq "" } {
        continue
      }
      dict lappend leaves [get_full_name $input] $arrival
      dict set inputs_of [get_full_name $input] $input
    }
    if { [dict size $leaves] == 0 } {
      utl::warn FLW 950 "$clock: no port registers found"
      return
    }
    set means [dict create]
    set latest 0.0
    dict for {name arrivals} $leaves {
      set mean [balance_mean $arrivals]
      dict set means $name $mean
      set latest [expr {max($latest, $mean)}]
    }

    # The target stays that of the first round, since a trimmed driver can
    # feed another leaf's driver
    if { $round == 1 } {
      set target [expr {$latest - $tolerance}]
    }
    set added 0
    dict for {name mean} $means {
      set cells 0
      if { $mean < $target - 0.15 } {
        set cells [balance_delay [dict get $inputs_of $name] [expr {$target - $mean}]]
        incr added $cells
      }
      utl::info FLW 956 [format "%s round %d: %-50s %3d registers %.3f ns, %d cells" \
        $clock $round $name [llength [dict get $leaves $name]] $mean $cells]
    }
    utl::info FLW 951 [format "%s round %d: %d port leaves, latest %.3f ns, target %.3f ns, %d delay cells" \
      $clock $round [dict size $leaves] $latest $target $added]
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
