# ----------------------------------------------------------------------------
# shift_repair.tcl
# Hold repair in the scan capture and shift modes
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::clock_tree_built 1
source $::env(ARADEC_ROOT)/flow/aradec_top/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Fabric registers in the test modes
# The test clock reaches the fabric tree through a chain of delay cells at
# its root mux's test input, whose routed delay the estimates fall short
# of. On run 18's layout the capture hold from haddr into the AHB registers
# read 0.27 ns better in the estimate of rc.tcl than at sign-off
# (-0.35 ns), so the fabric registers get 0.3 ns more hold margin, besides
# the test clock's own 0.05 ns.
set fabric_margin 0.35

# Capture constraints
# Scan capture runs all three trees from the test clock, and their delay
# cells leave the bus registers up to 1.2 ns behind the mean arrival that
# the inputs count from (-0.61 ns of hold from haddr at sign-off in run 16).
# Capture is repaired first, since the shift constraints read over it cut
# the functional inputs.
read_sdc $::env(ARADEC_ROOT)/constraints/aradec_top_capture.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read again with wire loads in place, as for shift below
read_sdc $::env(ARADEC_ROOT)/constraints/aradec_top_capture.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold $fabric_margin [get_pins u_hclk_mux/u_cell/X]
estimate_parasitics -placement
report_worst_slack -min

# Decode inputs
# The functional repair has given the decode clock's input paths their
# hold delay against their setup, which this session does not see. Their
# nets are held out of the capture repair: in a trial its hold buffer on
# out_ready cost the merger's pointers 0.69 ns of functional setup.
set held {}
set queue {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [regexp {^(sym_valid|sym_sof|sym_data|out_ready)} [$bterm getName]] && [$bterm getNet] ne "NULL" } {
    lappend queue [$bterm getNet]
  }
}
while { [llength $queue] } {
  set queue [lassign $queue net]
  if { $net in $held } {
    continue
  }
  lappend held $net
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {df|lgcp} [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net $held {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
report_worst_slack -min

# Shift constraints
# One test clock runs every register through the clock muxes, so the scan
# paths between the functional clocks' trees get their hold repaired in a
# session apart from the functional constraints
read_sdc $::env(ARADEC_ROOT)/constraints/aradec_top_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read again with wire loads in place, so that the port budgets count from
# the mean arrival that sign-off measures
read_sdc $::env(ARADEC_ROOT)/constraints/aradec_top_shift.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold $fabric_margin [get_pins u_hclk_mux/u_cell/X]

# Scan enable
# scan_en reaches the scan flops of all three trees, and routing moved the
# BIST controller's decode-clock leaves later than this session's estimate
# (run 21: -0.107 ns of shift hold at u_mbist/idle_seen[3] SCE, fast
# corner, after a 0.1 ns margin here). Its paths are repaired to 0.5 ns
# more hold, which the distribution takes as delay, since shift gives
# scan_en a whole 50 ns test clock cycle for setup.
set_input_delay {*}[at_mean_arrival tck] -min -0.5 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design_helper

# Long wires
# The hold buffers of this session can drive runs across the die, and one
# on a partition's idle output reached 484 fF at sign-off in a trial, so
# the long wires are split again as after the tree
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length 600

# The buffers of the scan outputs crowd the narrow south band, where the
# stock displacement limit left one register unplaced
detailed_placement -max_displacement {2000 300}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

write_db $::env(RESULTS_DIR)/4_1_cts.odb
