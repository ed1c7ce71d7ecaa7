# ----------------------------------------------------------------------------
# cores.tcl
# Placement of the four partitions
# ----------------------------------------------------------------------------

set plan [database_floorplan]

# The south row stands upright and the north row is mirrored about the x
# axis, so that every partition's port edge faces the centre channel
dict for {name site} [dict get $plan sites] {
  lassign $site x y orientation
  place_inst -name $name -location [list $x $y] -orientation $orientation -status FIRM
}

# Routing keep-outs over the partitions
# The partition abstract's obstructions follow its shapes, which leaves
# free tracks between them. The top's own wires stay off the partitions on
# Metal1 to Metal4, but for a band of 3 um along the port edge, where the
# router needs the shapes' gaps to reach the pins. Metal5 stays open over
# them: with it closed as well, the centre channel's west end overflowed
# in 7 tiles.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(3.0 * $dbu)}]
foreach name [dict keys [dict get $plan sites]] {
  set core [$block findInst $name]
  set box  [$core getBBox]
  set pin_low  [$box yMax]
  set pin_high [$box yMin]
  foreach iterm [$core getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set pin [lindex [lindex [$iterm getGeometries] 0] 1]
    set pin_low  [expr {min($pin_low, [$pin yMin])}]
    set pin_high [expr {max($pin_high, [$pin yMax])}]
  }
  if { $pin_low - [$box yMin] > [$box yMax] - $pin_high } {
    set keep [list [$box xMin] [$box yMin] [$box xMax] [expr {$pin_low - $band}]]
  } else {
    set keep [list [$box xMin] [expr {$pin_high + $band}] [$box xMax] [$box yMax]]
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keep
  }
}
