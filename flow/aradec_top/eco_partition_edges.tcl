# ----------------------------------------------------------------------------
# eco_partition_edges.tcl
# The partitions' supply shapes beyond their outlines, as routing obstructions
# ----------------------------------------------------------------------------

# The partition's supply grid ends on its outline with the rail and via
# stacks centred on it, so that its Metal1 rails, Metal5 patches, via
# stacks and TopMetal1 straps reach up to 0.63 um past the outline, where
# the partition's abstract, which ends on the outline, does not show them.
# The command's drc on top run 29 found one Metal4 wire of the top
# (u_core0's bist_fail[1], jogging north of its pin) 0.175 um from such a
# via stack of u_core0's VSS grid, against 0.21 um (M4.b). Every shape of
# the partition's supply nets that crosses its outline becomes an
# obstruction of the top on its layers (a via's on its lower and upper
# metal), placed as each partition instance is, ahead of the ECO's route.
# Sourced by the ECO's edits, which define block; CORE_ODB names the
# partition's final database.
set core_db [odb::dbDatabase_create]
odb::read_db $core_db $::env(CORE_ODB)
set core_block [[$core_db getChip] getBlock]
set core_die [$core_block getDieArea]
set core_width  [$core_die dx]
set core_height [$core_die dy]

# Shapes past the outline, in the partition's coordinates: layer and box
set overhangs {}
foreach net [$core_block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      lassign $box x0 y0 x1 y1
      if { $x0 >= 0 && $y0 >= 0 && $x1 <= $core_width && $y1 <= $core_height } {
        continue
      }
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      foreach layer $layers {
        if { [$layer getType] eq "ROUTING" } {
          lappend overhangs [list $layer $box]
        }
      }
    }
  }
}
if { [llength $overhangs] == 0 } {
  utl::error FLW 1023 "No supply shape of the partition crosses its outline: check $::env(CORE_ODB)"
}

# Placed as each instance is (R0 or MX, the orientations that the top uses)
set obstructions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne [$core_block getName] } {
    continue
  }
  lassign [$inst getLocation] ix iy
  set orient [$inst getOrient]
  if { $orient ni {R0 MX} } {
    utl::error FLW 1024 "[$inst getName]: orientation $orient not handled"
  }
  foreach overhang $overhangs {
    lassign $overhang layer box
    lassign $box x0 y0 x1 y1
    if { $orient eq "MX" } {
      lassign [list [expr {$core_height - $y1}] [expr {$core_height - $y0}]] y0 y1
    }
    odb::dbObstruction_create $block [[$block getTech] findLayer [$layer getName]] \
      [expr {$ix + $x0}] [expr {$iy + $y0}] [expr {$ix + $x1}] [expr {$iy + $y1}]
    incr obstructions
  }
}
utl::info FLW 1025 "$obstructions obstructions from [llength $overhangs] supply shapes past the partition's outline"
