# ----------------------------------------------------------------------------
# regions.tcl
# Placement regions of the top, ahead of global placement
# ----------------------------------------------------------------------------

# The regions are made after scan replacement, so that the stretches are
# sized from the scan registers' area.
set plan [database_floorplan]
lassign [dict get $plan channel] channel_west channel_south channel_east channel_north
lassign [dict get $plan band]    band_west band_south band_east band_north

# Placement regions
# The loader and dispatch take the west end of the centre channel and the
# merger its east end, each over a stretch that holds its cells at the
# placement density. The AHB slave, BIST controller and TAP take the south
# band. The regions steer global placement only and are released after it.
proc fence { name box units } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if { [string match "$unit/*" [$inst getName]] } {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 910 "Region $name holds $count cells of [join $units {, }]"
}

# Each stretch holds its units' cells at the placement density. Stretches
# of a fixed 500 um held the loader and dispatch (8,300 um2 after placement)
# at about 0.45 and the merger (11,700 um2) at about 0.63, against 0.25: in
# run 24 the loader's cells packed at the west end of the channel and
# overflowed global routing there by 67, and a legalizer padding of two
# sites on them then found no site for two of their registers within its
# reach after the tree.
proc stretch_length { units } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [dict get [database_floorplan] channel] - south - north
  set area 0.0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if { [string match "$unit/*" [$inst getName]] } {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
  set length [expr {$area / ($::env(PLACE_DENSITY) * ($north - $south))}]
  utl::info FLW 916 [format "Stretch of %s: %.0f um2 of cells, %.0f um long" [join $units {, }] $area $length]
  return $length
}

# The loader's stretch starts 150 um in from the west end, which the
# symbol ports' wires and buffers need: with the loader packed against the
# edge, the routes there overflowed into the partitions.
set port_room     150.0
set loader_length [stretch_length {u_loader u_dispatch}]
set merger_length [stretch_length {u_merger}]
fence loader_end [list [expr {$channel_west + $port_room}] $channel_south \
                       [expr {$channel_west + $port_room + $loader_length}] $channel_north] {u_loader u_dispatch}
fence merger_end [list [expr {$channel_east - $merger_length}] $channel_south $channel_east $channel_north] {u_merger}
fence south_band [list $band_west $band_south $band_east $band_north] {u_ahb u_mbist u_tap}
