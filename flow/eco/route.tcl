# ----------------------------------------------------------------------------
# route.tcl
# Routing of a level after the ECO repair
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb 5_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(ARADEC_ROOT)/flow/eco/parasitics.tcl

# ============================================================================
# Rerouting
# ============================================================================

# Every signal net is routed again, along the global routes that the
# repair stage kept or made. Reading the router's own wires back stopped it
# at slanted pin connections of off-grid macro and port pins (DRT-1010),
# and a route that kept the other wires began with 550,000 violations
# against them. The global routes are not made again: a fresh global route
# of every net took setup from +0.10 to -0.39 ns in run 23.
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

source $::env(FASTROUTE_TCL)
if { ![grt::have_routes] } {
  utl::error FLW 942 "the database has no global routes to follow"
}

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -or_seed 7 -droute_end_iter 64 -verbose 1

# Antennas of the rerouted nets
set round 0
while { [check_antennas] && $round < 3 } {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -or_seed 7 -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUT)_antennas.log
global_connect

# ============================================================================
# Result
# ============================================================================

# The database is written ahead of the extraction, which drops the router's
# patch wires. Written after it in run 13, the partition lost every patch
# and sign-off counted 19,477 Metal2 to Metal4 minimum-area faults.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
extract_and_report $::env(ECO_OUT)
