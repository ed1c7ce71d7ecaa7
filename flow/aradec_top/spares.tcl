# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups of the top
# ----------------------------------------------------------------------------

# Each group holds two NAND2, two NOR2, two inverters, a mux and a scan
# flop. Every cell has tie cells of its own, so that a metal-only change
# can take any one of them. The gates and ties are kept from sizing and
# removal once their supplies are connected, since global_connect passes
# over kept cells. The flop stays free, since the clock tree builder stops
# on a flop that is kept.
set ::spare_masters {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
                     sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}

proc spare_cell { name master x y } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_inputs { inst x y } {
  set block [ord::get_db_block]
  set name  [$inst getName]
  foreach {tie value} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set high [expr {[$mterm getName] eq "RESET_B"}]
      if { $high == ($tie eq "sg13g2_tiehi") } {
        lappend pins $iterm
      }
    }
    if { ![llength $pins] } {
      continue
    }
    # The tie and its net take different names, since a netlist cannot
    # hold a cell and a wire of one name
    set driver [spare_cell ${name}_$value $tie $x $y]
    set net    [odb::dbNet_create $block ${name}_${value}_net]
    [$driver findITerm $value] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    lappend ::spare_kept $driver $net
  }
}

proc spare_group { index x y } {
  global spare_masters
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach master $spare_masters {
    set inst [spare_cell spare_${index}_$count $master $x $y]
    tie_inputs $inst $x $y
    if { $master ne "sg13g2_sdfrbpq_1" } {
      lappend ::spare_kept $inst
    }
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 1.44}]
    incr count
  }
}

# Regular groups
# One group for each 150 um square of the band and of the channels, evenly
# along the middle of each strip. The vertical channel counts in two parts,
# south and north of the centre channel.
set plan [database_floorplan]
lassign [dict get $plan band]     band_west band_south band_east band_north
lassign [dict get $plan channel]  channel_west channel_south channel_east channel_north
lassign [dict get $plan vertical] gap_west - gap_east gap_north
set strips [list \
  [list $band_west $band_south $band_east $band_north] \
  [list $channel_west $channel_south $channel_east $channel_north] \
  [list $gap_west $band_north $gap_east $channel_south] \
  [list $gap_west $channel_north $gap_east $gap_north]]

set ::spare_kept {}
set index 0
foreach strip $strips {
  lassign $strip west south east north
  set count [expr {max(1, round(($east - $west) * ($north - $south) / (150.0 * 150.0)))}]
  for {set step 0} {$step < $count} {incr step} {
    if { $east - $west > $north - $south } {
      set x [expr {$west + ($step + 0.5) * ($east - $west) / $count}]
      set y [expr {($south + $north) / 2.0}]
    } else {
      set x [expr {$west + 2.0}]
      set y [expr {$south + ($step + 0.5) * ($north - $south) / $count}]
    }
    spare_group $index $x $y
    incr index
  }
}
set regular $index

# Groups at the frame-error counter
# Ten more groups line the band either side of the counter's registers,
# 50 um apart. The late change joins an all-ones detector to each of the
# counter's 16 bits at its register, about 50 gates, which these groups
# hold within 250 um of the registers.
set sum_x 0.0
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "u_ahb/error_count*" [$inst getName]] } {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2000.0}]
    incr found
  }
}
if { !$found } {
  utl::error FLW 930 "No frame-error counter registers found under u_ahb"
}
set counter_x [expr {$sum_x / $found}]
foreach offset {-225.0 -175.0 -125.0 -75.0 -25.0 25.0 75.0 125.0 175.0 225.0} {
  spare_group $index [expr {$counter_x + $offset}] [expr {($band_south + $band_north) / 2.0}]
  incr index
}

# Supplies, then keep
global_connect
foreach object $::spare_kept {
  $object setDoNotTouch 1
}
utl::info FLW 931 "$index spare groups, $regular of them on the regular grid"
