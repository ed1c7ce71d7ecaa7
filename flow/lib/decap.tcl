# ----------------------------------------------------------------------------
# decap.tcl
# Decap cells to a share of the cell area
# ----------------------------------------------------------------------------

# Add decap cells of the given master until they make up the given share of
# the standard cell area (macros, fillers and decaps not counted). The
# static drop is analysed first, so that insert_decap fills the empty sites
# where the drop is highest. Each cell is counted as one unit of capacitance,
# so the target is a cell count.
proc add_decap_share { master share net } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set decap_area 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set area [expr {[$cell getWidth] * double([$cell getHeight]) / $dbu / $dbu}]
    if { [$cell isBlock] || [string match *fill* [$cell getName]] } {
      continue
    }
    if { [string match *decap* [$cell getName]] } {
      set decap_area [expr {$decap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  set unit  [[[ord::get_db] findMaster $master] getWidth]
  set unit  [expr {$unit * double([[[ord::get_db] findMaster $master] getHeight]) / $dbu / $dbu}]
  set count [expr {int(ceil(($share * $cell_area - $decap_area) / $unit))}]
  if { $count > 0 } {
    analyze_power_grid -net $net
    insert_decap -target_cap $count -cells [list $master 1]
    global_connect
  }

  set added 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      set added [expr {$added + $unit}]
    }
  }
  utl::info FLW 920 [format "Decap %.0f um2 of %.0f um2 of cells (%.2f%%)" \
    $added $cell_area [expr {100.0 * $added / $cell_area}]]
}
