# ----------------------------------------------------------------------------
# clock.tcl
# SRAM clock pins and timing repair after the clock tree
# ----------------------------------------------------------------------------

# ============================================================================
# SRAM clocks
# ============================================================================

# The tree builder puts the SRAM clock pins on a tree of their own, which
# reached the macros up to 0.9 ns after the flops that capture their read
# data, behind the read path's clock gate. Each macro's four clock pins are
# moved to one new buffer, hung from the net of the ungated tree whose
# arrival plus one buffer comes closest to the mean arrival of those flops,
# within reach of the macro. Both ports' CLK and BIST_CLK stay on one net.
proc attach_macro_clock { wrapper root buffer_delay reach } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set macro [macro_under $wrapper]

  # Read data flops, through repair buffers, and their mean clock arrival
  set arrivals {}
  foreach iterm [$macro getITerms] {
    if { ![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach name [dict keys [buffered_nets [$iterm getNet]]] {
      foreach load [[$block findNet $name] getITerms] {
        set flop [$load getInst]
        if { [$flop findITerm SCD] eq "NULL" || [[$load getMTerm] getName] ne "D" } {
          continue
        }
        lappend arrivals [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
      }
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 930 "No read data flops found for [$macro getName]"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

  # Closest net of the ungated tree
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_error 1e9
  foreach name [dict keys [buffered_nets [$block findNet $root]]] {
    set net [$block findNet $name]
    if { [llength [$net getITerms]] >= 8 } {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq {} } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if { abs($x - $pin_x) + abs($y - $pin_y) > $reach * $dbu } {
      continue
    }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/X"] arrival_max_rise]
    set error [expr {abs($arrival + $buffer_delay - $target)}]
    if { $error < $best_error } {
      set best_error $error
      set best [list $net $driver]
    }
  }
  if { $best eq {} } {
    utl::error FLW 931 "No net of the $root tree within $reach um of [$macro getName]"
  }
  lassign $best parent driver

  # New buffer on that net
  set name   [string map {/ _} $wrapper]_clock
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "${name}_buffer"]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$pin_x - 10 * $dbu}] [expr {$pin_y}]
  $buffer setPlacementStatus PLACED

  # Clock pins of both ports
  set old_nets {}
  foreach pin {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  foreach old [lsort -unique $old_nets] {
    remove_unloaded_buffers $old
  }
  utl::info FLW 932 [format "%s clocked from %s, read data flops at %.3f ns" \
    [$macro getName] [$parent getName] $target]
}

# Buffers of the tree left with no load are removed, up to the root
proc remove_unloaded_buffers { net } {
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 } {
    set iterm [lindex [$net getITerms] 0]
    if { ![$iterm isOutputSignal] } {
      return
    }
    set buffer [$iterm getInst]
    set input  [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

estimate_parasitics -placement
foreach wrapper {u_e0 u_e1 u_e2 u_l u_d} {
  attach_macro_clock $wrapper dec_clk 0.40 300.0
}
detailed_placement
estimate_parasitics -placement
foreach wrapper {u_e0 u_e1 u_e2 u_l u_d} {
  set pin [get_pins "[[macro_under $wrapper] getName]/A_CLK"]
  utl::info FLW 933 [format "%s clock arrival %.3f ns" $wrapper [get_property $pin arrival_max_rise]]
}

# ============================================================================
# Long clock wires
# ============================================================================

# The APP array's write groups spread over the partition, and one leaf of
# group 51 drove 210 fF of routed wire to 163 ps of clock-pin slew at the
# typical corner (limit 150 ps, run 17b). Clock wires over 400 um are split
# by buffers. On run 17b's tree that took 256 buffers on 213 nets and left
# no clock pin over 150 ps in the slow corner's estimate, where 600 um took
# 11 on 9 nets and left 55.
repair_clock_nets -max_wire_length 400
detailed_placement

# ============================================================================
# Tree as built
# ============================================================================

estimate_parasitics -placement
report_clock_latency -clock dec_clk
report_clock_skew

# ============================================================================
# Port budgets
# ============================================================================

# The constraints are read again with the tree built, so that every port
# delay counts from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(ARADEC_ROOT)/flow/aradec_core/flow.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end

# ============================================================================
# Repair
# ============================================================================

# Setup first, then hold at both corners, with the margin of layout.mk
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup again after hold. In run 17 the 2,442 hold buffers took setup from
# +0.21 to -1.00 ns (u_sched/var_zero to the lane inputs); a second setup
# pass on that database reached +0.18 ns with hold still at +0.05 ns.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
