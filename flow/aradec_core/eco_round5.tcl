# ----------------------------------------------------------------------------
# eco_round5.tcl
# Partition edits ahead of the fifth ECO round's repair: a protection diode
# beside every SRAM input
# ----------------------------------------------------------------------------

# The router's antenna check reads an SRAM input as its gate area alone
# (0.20085 um2 for the address and data pins): the metal inside the SRAM
# between the pin and that gate, which the SRAM's LEF gives as
# ANTENNAPARTIALMETALAREA, is not counted (check_antennas -verbose on run
# 39's u_l/u_macro/B_ADDR[5]: Metal2 ratio 3.5, cumulative 196.6 at
# Metal4). The kit's antenna deck counts it: 13.3 um2 of Metal2 on that
# pin, a ratio of 66 before any wire of the partition, and 263.9 at Metal4
# in run 39's GDS. Measured on the kit's GDS of both SRAMs with the deck's
# connectivity, the inner metal of an input gives a ratio of up to 87.
# So every signal input of every SRAM gets an sg13g2_antennanp in the
# first row in front of its pin, 20 um (the macro halo) away, joined by
# the router on the low metals before the net climbs to the long wires.
# Clock pins are left out: their gate area is 27.5 um2 (LEF), which keeps
# the ratio far below the limit, and a diode would change the clock's
# arrival at the SRAM that sign-off's timing was closed with.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  $::env(MACRO_HALO)
set row   3.78
set site  0.48
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode_master eq "NULL" } {
  utl::error FLW 1030 "No master sg13g2_antennanp"
}

# Cells that exist stay where they are while the diodes are legalized
set unlocked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}

set added 0
set macros 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  incr macros
  set edge [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    # The pin's edge of the macro, and the first row beyond the halo
    set pin [$iterm getBBox]
    set px  [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set py  [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set d [dict create \
      left   [expr {$px - [$edge xMin] / double($dbu)}] \
      right  [expr {[$edge xMax] / double($dbu) - $px}] \
      bottom [expr {$py - [$edge yMin] / double($dbu)}] \
      top    [expr {[$edge yMax] / double($dbu) - $py}]]
    set side [lindex [lsort -real -stride 2 -index 1 $d] 0]
    switch $side {
      left   { set x [expr {[$edge xMin] / double($dbu) - $halo - 3 * $site}]; set y $py }
      right  { set x [expr {[$edge xMax] / double($dbu) + $halo}];              set y $py }
      bottom { set x $px; set y [expr {[$edge yMin] / double($dbu) - $halo - $row}] }
      top    { set x $px; set y [expr {[$edge yMax] / double($dbu) + $halo}] }
    }
    set name [regsub -all {[^A-Za-z0-9_]+} "sram_antenna_[$macro getName]_[[$iterm getMTerm] getName]" _]
    if { [$block findInst $name] ne "NULL" } {
      utl::error FLW 1031 "Diode $name exists already"
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
}
if { $macros == 0 || $added == 0 } {
  utl::error FLW 1032 "No SRAM input found ($macros macros, $added diodes)"
}
utl::info FLW 1033 "$added antenna diodes beside the inputs of $macros SRAMs"
global_connect

# Legal sites for the diodes alone, outside the halos, which the legalizer
# does not keep free by itself
set halo_dbu [expr {round($halo * $dbu)}]
set halo_blockages {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend halo_blockages [odb::dbBlockage_create $block \
      [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
detailed_placement -max_displacement {400 100}
foreach blockage $halo_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

# How far the legalizer put each diode from its pin
set far 0
set worst 0.0
foreach inst [$block getInsts] {
  if { ![string match sram_antenna_* [$inst getName]] } {
    continue
  }
  set a   [$inst findITerm A]
  set box [$inst getBBox]
  set pin {}
  foreach other [[$a getNet] getITerms] {
    if { [[$other getInst] getMaster] ne "NULL" && [[[$other getInst] getMaster] isBlock] } {
      set pin [$other getBBox]
    }
  }
  if { $pin eq {} } {
    continue
  }
  set dist [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0) + \
                   abs(([$box yMin] + [$box yMax]) / 2.0 - ([$pin yMin] + [$pin yMax]) / 2.0)) / $dbu}]
  if { $dist > $worst } {
    set worst $dist
  }
  if { $dist > 2 * $halo + 10 } {
    incr far
  }
}
utl::info FLW 1034 [format "diodes from their pins: at most %.1f um; %d over %.0f um" $worst $far [expr {2 * $halo + 10}]]
