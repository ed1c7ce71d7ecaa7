# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups on a regular grid
# ----------------------------------------------------------------------------

# One group: two NAND2, two NOR2, two inverters, a mux and a scan flop
set ::spare_group {
  nand_a  sg13g2_nand2_1   {A B}
  nand_b  sg13g2_nand2_1   {A B}
  nor_a   sg13g2_nor2_1    {A B}
  nor_b   sg13g2_nor2_1    {A B}
  inv_a   sg13g2_inv_1     {A}
  inv_b   sg13g2_inv_1     {A}
  mux     sg13g2_mux2_1    {A0 A1 S}
  flop    sg13g2_sdfrbp_1  {D SCD SCE}
}

# Add one spare group at the centre of every pitch-sized square of the box
# {x0 y0 x1 y1} (um) whose centre lies in a placement row. Every input is
# tied low, the flop's reset is tied inactive and its clock joins clock_net,
# so that the flop stays an ordinary register on the tree. The gates are
# dont_touch, the flop is left free for the tree builder.
proc add_spare_groups { prefix box pitch clock_net } {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set clock [$block findNet $clock_net]
  set added 0
  set gates {}

  for { set y [expr {$y0 + $pitch / 2.0}] } { $y < $y1 } { set y [expr {$y + $pitch}] } {
    for { set x [expr {$x0 + $pitch / 2.0}] } { $x < $x1 } { set x [expr {$x + $pitch}] } {
      set point [row_point_near $block $x $y $pitch $dbu]
      if { $point eq {} } {
        continue
      }
      lassign $point px py

      set group "${prefix}_${added}"
      set low  [odb::dbNet_create $block "${group}_low"]
      set high [odb::dbNet_create $block "${group}_high"]
      foreach {tie master pin net} [list tie_low sg13g2_tielo L_LO $low tie_high sg13g2_tiehi L_HI $high] {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${group}_$tie"]
        [$inst findITerm $pin] connect $net
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
      }

      foreach {name master inputs} $::spare_group {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${group}_$name"]
        foreach pin $inputs {
          [$inst findITerm $pin] connect $low
        }
        if { $name eq "flop" } {
          [$inst findITerm RESET_B] connect $high
          [$inst findITerm CLK] connect $clock
        } else {
          lappend gates $inst
        }
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
      }
      incr added
    }
  }
  # Supplies first, since global_connect skips dont_touch instances
  global_connect
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  utl::info FLW 903 "Added $added spare groups ($prefix) at a pitch of $pitch um"
  return $added
}

# The point of the pitch-sized square around {x y} (um) that lies in a
# placement row and is nearest its centre, in database units, or nothing
# where the square holds no row. Squares beside a macro halo keep a group
# this way, though their centre falls in the halo.
proc row_point_near { block x y pitch dbu } {
  set offsets {}
  set step 10.0
  for { set dy [expr {-$pitch / 2.0}] } { $dy < $pitch / 2.0 } { set dy [expr {$dy + $step}] } {
    for { set dx [expr {-$pitch / 2.0}] } { $dx < $pitch / 2.0 } { set dx [expr {$dx + $step}] } {
      lappend offsets [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
    }
  }
  foreach offset [linsert [lsort -real -index 0 $offsets] 0 {0.0 0.0 0.0}] {
    lassign $offset distance dx dy
    set px [expr {round(($x + $dx) * $dbu)}]
    set py [expr {round(($y + $dy) * $dbu)}]
    if { [point_in_rows $block $px $py] } {
      return [list $px $py]
    }
  }
  return {}
}

# Whether a point (database units) lies in a placement row
proc point_in_rows { block x y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}
