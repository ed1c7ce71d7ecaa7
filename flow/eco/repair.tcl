# ----------------------------------------------------------------------------
# repair.tcl
# Timing and electrical repair of a routed level
# ----------------------------------------------------------------------------

# A round reads the routed database ECO_IN and writes ECO_OUT. The first
# reads the flow's routed partition, the second the first round's routing,
# whose extracted wires show the nets that the first round added and could
# judge only without wire (EST-0027).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb 5_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(ARADEC_ROOT)/flow/eco/parasitics.tcl


# ============================================================================
# Routed state
# ============================================================================

# Timing is read from parasitics extracted from the routed wires, as the
# final report does, so that the repair sees what sign-off sees
extract_and_report $::env(ECO_IN)

# The global routes of the routed database are kept, and only the nets that
# the repair touches get new ones, so that the detailed route that follows
# takes the same paths as the one that was extracted here. A fresh global
# route of every net after the repair (run 23) read setup 0.49 ns worse
# than the repair's own figure.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# Room for repair
# ============================================================================

# Filler cells and density fill are taken out and come back in the later
# stages. Decap cells are spacers too, so they are kept by name.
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
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}


# Edits of the level's own, ahead of the round's repair
if { [info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne "" } {
  source $::env(ECO_EDITS_TCL)
}

# ============================================================================
# Repair
# ============================================================================

# Slew and capacitance first, then setup, then hold at both corners. Setup
# repair keeps every buffer, since the ones it would take out include hold
# delay cells of earlier repairs, some of them for modes that this session
# does not see.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.10 -skip_last_gasp -skip_buffer_removal
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max
report_worst_slack -min

# New nets
# The cells added above were judged without wire, since their nets have no
# extracted parasitics (EST-0027), and run 17b's routed fanout buffers then
# drove up to 390 fF against 300 fF. Slew, capacitance and fanout are
# repaired once more on placement estimates, which give every net its wire,
# with twice the margin for the routing's detours.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# ============================================================================
# Legalization
# ============================================================================

# Only new and resized cells move: the rest are locked for the legalizer
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The legalizer does not keep the macro halos free by itself, and put new
# buffers of the SRAM pins against the macro edges, so the halos are
# blocked while it runs
set halo [expr {round(([info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 0) * [$block getDbUnitsPerMicron])}]
set halo_blockages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend halo_blockages [odb::dbBlockage_create $block \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# A level's own step ahead of the legalization
if { [info exists ::env(ECO_ROOM_TCL)] && $::env(ECO_ROOM_TCL) ne "" } {
  source $::env(ECO_ROOM_TCL)
}
detailed_placement
foreach blockage $halo_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Nets to route again
# ============================================================================

# Nets whose pins were added, resized or moved lose their wires and are
# routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}

# Nets that the level's edits name in ::eco_reroute are routed again too
if { [info exists ::eco_reroute] } {
  foreach name $::eco_reroute {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 986 "No net $name to route again"
    }
    dict set touched $name $net
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 941 "[dict size $touched] nets to route again"
global_route -end_incremental -verbose

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
