# ----------------------------------------------------------------------------
# fill_supply.tcl
# Density fill cleared from the supply shapes
# ----------------------------------------------------------------------------

# The fill tool put Metal5 fill across two via stacks of the top's supply
# lines in run 16, where the lines meet the Metal1 rails south of the
# partitions (two shorts in sign-off's routing check). Fill within the
# kit's fill spacing of any supply wire or via shape on its layer is taken
# out. Shapes are binned in 20 um squares to keep the search short. The
# flow sources the script inside a procedure, so the bins are global.
global shapes bin count
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set bin     [expr {20 * $dbu}]
set spacing {Metal1 1.0 Metal2 1.0 Metal3 1.0 Metal4 1.0 Metal5 1.0 TopMetal1 4.9 TopMetal2 4.9}

# Supply shapes
set shapes [dict create]
set count  0
proc bin_add { layer x_low y_low x_high y_high } {
  global shapes bin count
  for { set x [expr {$x_low / $bin}] } { $x <= $x_high / $bin } { incr x } {
    for { set y [expr {$y_low / $bin}] } { $y <= $y_high / $bin } { incr y } {
      dict lappend shapes "$layer $x $y" [list $x_low $y_low $x_high $y_high]
    }
  }
  incr count
}

foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          if { [dict exists $spacing $layer] } {
            bin_add $layer [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
              [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if { [dict exists $spacing $layer] } {
          bin_add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}
if { $count == 0 } {
  utl::error FLW 960 "no supply shapes found"
}

# Fill near them
set removed 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if { ![dict exists $spacing $layer] } {
    continue
  }
  set space [expr {round([dict get $spacing $layer] * $dbu)}]
  set rect  [$fill getRect]
  set x_low  [expr {[$rect xMin] - $space}]
  set y_low  [expr {[$rect yMin] - $space}]
  set x_high [expr {[$rect xMax] + $space}]
  set y_high [expr {[$rect yMax] + $space}]
  set near 0
  for { set x [expr {$x_low / $bin}] } { $x <= $x_high / $bin && !$near } { incr x } {
    for { set y [expr {$y_low / $bin}] } { $y <= $y_high / $bin && !$near } { incr y } {
      if { ![dict exists $shapes "$layer $x $y"] } {
        continue
      }
      foreach shape [dict get $shapes "$layer $x $y"] {
        lassign $shape shape_x_low shape_y_low shape_x_high shape_y_high
        if { $x_low < $shape_x_high && $x_high > $shape_x_low && $y_low < $shape_y_high && $y_high > $shape_y_low } {
          set near 1
          break
        }
      }
    }
  }
  if { $near } {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 961 "$removed fill shapes removed next to $count supply shapes"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
