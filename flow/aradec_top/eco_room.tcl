# ----------------------------------------------------------------------------
# eco_room.tcl
# Room for the top ECO's new cells, ahead of their legalization
# ----------------------------------------------------------------------------

# Sourced by the ECO repair, which defines block and before.

# Diodes beside the repair's new gates on the partitions' nets, placed
# first so that they get room as well
source $::env(ARADEC_ROOT)/flow/aradec_top/diodes.tcl
partition_diodes

# The merger's end of the centre channel is full once the routed cells are
# locked: in run 25 ten hold cells of the functional repair found no free
# site within the legalizer's reach there (DPL-0036). The decap cells near
# each new cell are taken out to give it sites; they join no signal net.
set room_radius [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set removed 0
set near {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend near [$inst getLocation]
  }
}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_decap_* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach point $near {
    lassign $point nx ny
    if { abs($x - $nx) <= $room_radius && abs($y - $ny) <= $room_radius } {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 948 "$removed decap cells taken out beside [llength $near] new cells"
