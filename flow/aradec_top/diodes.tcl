# ----------------------------------------------------------------------------
# diodes.tcl
# Antenna diodes at the partition boundaries
# ----------------------------------------------------------------------------

# The partition abstract carries no antenna figures, so a net that crosses
# a partition edge can break the antenna rule in the GDS while the router's
# check passes. Each partition input gets an sg13g2_antennanp beside its
# pin, and each gate that a partition drives gets one beside that gate.
# The placement runs this before global routing, and each ECO session of
# the top again ahead of its legalization, since hold repair puts new
# gates on the partitions' output nets.

proc diode_beside { name net x y } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set name  [regsub -all {[^A-Za-z0-9_]+} $name _]

  # A diode of this name on another net was left behind when its gate moved
  # onto a new cell's output, so this net's diode takes the next number
  set base  $name
  set index 0
  while { [set inst [$block findInst $name]] ne "NULL" } {
    if { [[$inst findITerm A] getNet] eq $net } {
      return 0
    }
    incr index
    set name ${base}_$index
  }

  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return 1
}

proc partition_diodes {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  $::env(TOP_CORE_HALO)
  set row   3.78

  # Clock nets get their diodes only once the tree is built, because the
  # tree builder's latency balancing stops on a diode in a clock net
  set tree_built 0
  foreach inst [$block getInsts] {
    if { [string match clkbuf_* [$inst getName]] } {
      set tree_built 1
      break
    }
  }

  set added 0
  foreach core [$block getInsts] {
    if { ![[$core getMaster] isBlock] } {
      continue
    }
    set edge [$core getBBox]
    foreach iterm [$core getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET} } {
        continue
      }
      if { [$net getSigType] eq "CLOCK" && !$tree_built } {
        continue
      }

      # Partition inputs
      # The diode stands in the first channel row, beside the pin
      if { [[$iterm getMTerm] getIoType] eq "INPUT" } {
        set pin [$iterm getBBox]
        set x   [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        if { [$pin yMin] > ([$edge yMin] + [$edge yMax]) / 2 } {
          set y [expr {[$edge yMax] / double($dbu) + $halo}]
        } else {
          set y [expr {[$edge yMin] / double($dbu) - $halo - $row}]
        }
        incr added [diode_beside antenna_[$core getName]_[[$iterm getMTerm] getName] $net $x $y]
        continue
      }

      # Gates that a partition drives
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if { [[$gate getMaster] isBlock] || [[$sink getMTerm] getIoType] ne "INPUT" } {
          continue
        }
        if { [[$gate getMaster] getName] eq "sg13g2_antennanp" } {
          continue
        }
        set box [$gate getBBox]
        incr added [diode_beside antenna_[$gate getName]_[[$sink getMTerm] getName] $net \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      }
    }
  }
  utl::info FLW 940 "$added antenna diodes added at the partition boundaries"
  return $added
}
