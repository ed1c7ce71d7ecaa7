# ----------------------------------------------------------------------------
# fill_clear.tcl
# Density fill cleared at ports, TopMetal2 fill added
# ----------------------------------------------------------------------------

# ============================================================================
# Fill next to ports and the outline
# ============================================================================

# The fill tool does not see the block's own pin shapes, and placed a fill
# 0.07 um from an unrouted port (MxFil.c). Fill within the layer's spacing
# of a port or of the outline is removed, and the stage's database written
# again.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set spacing {Metal1 0.6 Metal2 0.42 Metal3 0.42 Metal4 0.6 Metal5 0.6}

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set removed 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if { ![dict exists $spacing $layer] } {
    continue
  }
  set space [expr {round([dict get $spacing $layer] * $dbu)}]
  set rect  [$fill getRect]
  set edge  [expr {min([$rect xMin] - [$die xMin], [$die xMax] - [$rect xMax],
                       [$rect yMin] - [$die yMin], [$die yMax] - [$rect yMax])}]

  # Ports stand on the outline, so only fill near it is looked at
  if { $edge >= 10 * $dbu } {
    continue
  }
  set clear [expr {$edge >= $space}]
  foreach pin $pins {
    lassign $pin pin_layer x_low y_low x_high y_high
    if { $pin_layer eq $layer && [$rect xMin] < $x_high + $space && [$rect xMax] > $x_low - $space
         && [$rect yMin] < $y_high + $space && [$rect yMax] > $y_low - $space } {
      set clear 0
      break
    }
  }
  if { !$clear } {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 950 "$removed fill shapes removed next to ports and the outline"

# ============================================================================
# TopMetal2 fill under the top's supply lines
# ============================================================================

# The top lays a TopMetal2 line over every TopMetal1 supply strap, 3 um
# wider on either side, so 12 um wide on a 20 um pitch. A gap of 8 um holds
# no 5 um fill square 3 um clear of both lines (TM2Fil.a, TM2Fil.c), so the
# fill goes under the lines instead and is merged into them at the top.
# Each strap gets a column of 10 um squares 3 um apart (TM2Fil.a1,
# TM2Fil.b), centred on the strap, which a line covers whole as long as it
# reaches 2 um past either side of the strap.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set grid      [[ord::get_db_tech] getManufacturingGrid]
set square    [expr {round(10.0 * $dbu)}]
set pitch     [expr {round(13.0 * $dbu)}]

set columns 0
set squares 0
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] ne "TopMetal1" } {
        continue
      }
      set south  [expr {max([$box yMin], [$die yMin])}]
      set north  [expr {min([$box yMax], [$die yMax])}]
      set count  [expr {($north - $south + $pitch - $square) / $pitch}]
      set west   [expr {([$box xMin] + [$box xMax] - $square) / 2 / $grid * $grid}]
      set y      [expr {($south + $north - $count * $pitch + $pitch - $square) / 2 / $grid * $grid}]
      for {set index 0} {$index < $count} {incr index} {
        odb::dbFill_create $block 0 0 $top_metal $west $y [expr {$west + $square}] [expr {$y + $square}]
        incr y $pitch
      }
      incr columns
      incr squares $count
    }
  }
}
utl::info FLW 951 "$squares TopMetal2 fill squares over $columns supply straps"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
