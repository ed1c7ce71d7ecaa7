# ----------------------------------------------------------------------------
# route_touched.tcl
# Routing of the nets that an ECO session changed, every other wire kept
# ----------------------------------------------------------------------------

# The session before this one (the top's trim) took the wires off each net
# whose pins it added, resized or moved, and gave those nets global routes.
# Every other net keeps its detailed wires, so that what the session read
# on the extracted wires still holds for them: the full reroute of
# route.tcl moved the top's paths by up to 0.3 ns. The partition does not
# use it: read back, its wires at the vias gave about 600,000 violations
# that the router did not reduce (eco_round7.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb 5_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(ARADEC_ROOT)/flow/eco/parasitics.tcl

# Kept wires that the router misreads
# The router reads a kept wire's turn wrongly where the point after the
# turn carries an extension: it joins the segment's start to that point and
# stops with DRT-1010 (a slanted segment). The router's own wires have such
# turns at off-grid SRAM pins: on the sixth round's repaired partition, 527
# nets, 21 of which the router named before it stopped. Those nets lose
# their wires too and are routed again along their global routes (none on
# the top so far).
proc turn_before_extension { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      return 0
    } elseif { $op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_VWIRE } {
      set points {}
    } elseif { $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT } {
      set points [list [$wire getCoord [$decoder getJunctionValue]]]
    } elseif { $op == $::odb::dbWireDecoder_POINT } {
      lappend points [lrange [$decoder getPoint] 0 1]
    } elseif { $op == $::odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { [llength $points] >= 2 } {
        lassign [lindex $points end-1] ax ay
        lassign [lindex $points end] bx by
        lassign $point cx cy
        if { ($ay == $by) != ($by == $cy) } {
          return 1
        }
      }
      lappend points $point
    }
  }
}

set misread 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net getSigType] in {SIGNAL CLOCK} && $wire ne "NULL" && [turn_before_extension $wire] } {
    odb::dbWire_destroy $wire
    incr misread
  }
}
utl::info FLW 1054 "$misread nets with a turn before a wire extension routed again"

# The nets without wire, which the router adds to what it keeps
set open 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 } {
    incr open
  }
}
utl::info FLW 1050 "$open nets without wire to route, the others kept"

source $::env(FASTROUTE_TCL)
if { ![grt::have_routes] } {
  utl::error FLW 1051 "the database has no global routes to follow"
}

set drc_report $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt
detailed_route -output_drc $drc_report -or_seed 7 -droute_end_iter 64 -verbose 1

# Antennas of the routed nets
set round 0
while { [check_antennas] && $round < 3 } {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc $drc_report -or_seed 7 -droute_end_iter 64 -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUT)_antennas.log
if { [file exists $drc_report] && [file size $drc_report] > 0 } {
  utl::error FLW 1052 "detailed routing left violations, see $drc_report"
}
global_connect

# The database is written ahead of the extraction, which drops the router's
# patch wires (route.tcl)
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
extract_and_report $::env(ECO_OUT)
