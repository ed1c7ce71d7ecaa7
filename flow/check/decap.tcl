# ----------------------------------------------------------------------------
# decap.tcl
# Decap share of the standard-cell area of a level
# ----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)

set db_file $::env(RESULTS_DIR)/$::env(CHECK_DB)
if { ![file exists $db_file] } {
  puts "FAIL  decap: no database $db_file"
  utl::error FLW 950 "No database $db_file"
}
read_db $db_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit 4.0
if { [info exists ::env(DECAP_MIN_PCT)] } {
  set limit $::env(DECAP_MIN_PCT)
}

# Area by kind
# Decaps are the spacer cells named decap, which the Liberty marks with
# is_decap_cell. The standard-cell area is every other core cell (logic,
# ties, antenna diodes and spares), without fillers and macros.
set kinds {standard decap filler macro other}
foreach kind $kinds {
  dict set count $kind 0
  dict set area  $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if { [$master isBlock] } {
    set kind macro
  } elseif { $type eq "CORE_SPACER" && [string match -nocase *decap* [$master getName]] } {
    set kind decap
  } elseif { $type eq "CORE_SPACER" } {
    set kind filler
  } elseif { [string match CORE* $type] } {
    set kind standard
  } else {
    set kind other
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ============================================================================
# Report
# ============================================================================

set standard [dict get $area standard]
set decap    [dict get $area decap]
if { $standard <= 0.0 } {
  puts "FAIL  decap: no standard cells in $::env(CHECK_DB)"
  utl::error FLW 951 "No standard cells in $::env(CHECK_DB)"
}
set share [expr {100.0 * $decap / $standard}]

puts ""
puts "Decap share of [$block getName] ($::env(CHECK_DB))"
puts [format "  %-10s %10s %14s" Cells Instances "Area (um2)"]
foreach kind $kinds {
  puts [format "  %-10s %10d %14.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "  %-10s %25.2f%%" "decap share" $share]
puts ""

if { $share < $limit } {
  puts [format "FAIL  decap share %.2f%% of the standard-cell area is under %.2f%%" $share $limit]
  utl::error FLW 952 "decap share missed in $::env(CHECK_DB)"
}
puts [format "PASS  decap share %.2f%% of the standard-cell area, at least %.2f%%" $share $limit]
