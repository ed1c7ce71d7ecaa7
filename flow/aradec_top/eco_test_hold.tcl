# ----------------------------------------------------------------------------
# eco_test_hold.tcl
# Hold repair of the routed top in the test modes
# ----------------------------------------------------------------------------

# The ECO repair judges the functional mode. The test clock runs all three
# trees through the root muxes in scan capture and shift, where the loader's
# registers sit 0.6 ns behind the mean arrival that the inputs count from,
# and run 22 missed capture hold by 0.172 ns from sym_valid into
# u_loader/sym_ready at the fast corner. Hold in both test modes is
# repaired here first, on the extracted wires, in a session of its own, so
# that the functional repair reads its constraints afresh. The reroute that
# follows every ECO moved shift hold by up to 0.11 ns in run 22, so the
# margin is 0.15 ns.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN).odb
set block [ord::get_db_block]
source $::env(ARADEC_ROOT)/flow/eco/parasitics.tcl
# Cell names that the timer would read as hierarchy, escaped ahead of the
# first extraction (flow/aradec_top/parasitics.tcl)
source $::env(ARADEC_ROOT)/flow/aradec_top/parasitics.tcl
escape_divider_names

foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}

# Capture first, since the shift constraints read over it cut the
# functional inputs, as in the tree's session
set ::clock_tree_built 1
extract_and_report $::env(ECO_IN)
source $::env(ARADEC_ROOT)/flow/aradec_top/windows.tcl
annotate_output_windows

# The routed global routes are kept, and the nets of the new cells get new
# ones, which the ECO's detailed route follows. Without them (run 25's first
# ECO) the router began with 13,177 violations and still had 146 after
# fifteen passes.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# Capture holds scan_en at 0, and reading the shift constraints over them
# does not free it: in run 27 this session saw no path from scan_en, and
# sign-off found shift hold missed by up to 0.108 ns at ten scan-enable
# pins (u_run_sync, u_mbist, u_ahb). scan_en is freed before shift is read.
foreach mode {capture shift} {
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports scan_en]
  }
  read_sdc $::env(ARADEC_ROOT)/constraints/aradec_top_$mode.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -min
  repair_timing -hold -hold_margin 0.15
  report_worst_slack -min
}

# Repeaters on the partitions' reset wires, placed and routed with this
# session's cells, after the hold repair, which would read their new nets
# without wire
source $::env(ARADEC_ROOT)/flow/aradec_top/eco_reset_repeaters.tcl

# Diodes beside the new gates on the partitions' nets, since a hold cell
# that a partition output drives has none (run 43: 709 and 706 on Metal4
# at two such cells in the strict antenna reading)
source $::env(ARADEC_ROOT)/flow/aradec_top/diodes.tcl
partition_diodes

# Only the new and resized cells move
set added 0
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getName] ni $::reset_resized } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr added
  }
}
# The merger's end of the channel is full once the routed cells are locked:
# in run 25, 32 of 74 new cells found no site within the legalizer's stock
# reach (500 sites), so it may move them as far as the placement's own
# legalization after the diodes does
detailed_placement -max_displacement {2000 300}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
utl::info FLW 945 "$added new or resized cells: hold delay cells of the test modes, reset repeaters and buffers"

# The nets of the new and resized cells lose their wires and get global
# routes
set touched [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getName] ni $::reset_resized } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 947 "[dict size $touched] nets of the new cells to route again"
global_route -end_incremental -verbose

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
