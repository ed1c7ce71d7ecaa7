# ----------------------------------------------------------------------------
# damage_layout.tcl
# Level database with layout faults, for the layout checks' tests
# ----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)

read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Decaps
# Every decap is removed, so the share drops to nothing
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" && [string match -nocase *decap* [$master getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 960 "Removed $removed decaps"

# Spares
# Group 0 loses its mux, and one NAND2 input of group 1 is left open
set mux ""
set nand ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match spare_0_* [$inst getName]] && [string match sg13g2_mux2_* $master] } {
    set mux $inst
  }
  if { [string match spare_1_* [$inst getName]] && [string match sg13g2_nand2_* $master] } {
    set nand $inst
  }
}
if { $mux eq "" || $nand eq "" } {
  utl::error FLW 961 "No spare mux in group 0 or NAND2 in group 1"
}
utl::info FLW 962 "Removed [$mux getName], opened [$nand getName]/A"
foreach inst [list $mux $nand] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
odb::dbInst_destroy $mux
[$nand findITerm A] disconnect

# Outline
# The partition grows 10% wider, and the top's east column of partitions
# moves 20 um east, so the vertical channel widens by as much
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "aradec_core" } {
    lappend partitions $inst
  }
}
if { [llength $partitions] } {
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $partitions {
    lassign [$inst getLocation] x y
    if { $x > $middle } {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round(20.0 * $dbu)}] $y
      $inst setPlacementStatus $status
      utl::info FLW 963 "Moved [$inst getName] 20 um east"
    }
  }

  # Taps
  # VDD gets a sixth TopMetal2 tap, beside its first
  set bterm [$block findBTerm VDD]
  set first [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin   [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$first getTechLayer] [expr {[$first xMax] + round(5.0 * $dbu)}] [$first yMin] \
    [expr {[$first xMax] + round(5.0 * $dbu) + [$first getDX]}] [$first yMax]
  $pin setPlacementStatus FIRM
  utl::info FLW 965 "Added a VDD tap"
} else {
  foreach box [list [$block getDieArea] [$block getCoreArea]] setter {setDieArea setCoreArea} {
    set wider [odb::Rect]
    $wider init [$box xMin] [$box yMin] [expr {[$box xMax] + [$box dx] / 10}] [$box yMax]
    $block $setter $wider
  }
  utl::info FLW 964 "Widened the outline by 10%"
}

write_db $::env(RESULTS_DIR)/[file rootname $::env(CHECK_DB)]_layout_damaged.odb
