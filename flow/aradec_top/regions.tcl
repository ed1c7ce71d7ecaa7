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
# merger its east end. The AHB slave, BIST controller and TAP take the south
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

# The loader's stretch holds its cells at the placement density. At a
# fixed 500 um it held the loader and dispatch (8,300 um2 after placement)
# at about 0.45 against 0.25, and in run 24 their cells packed at the west
# end of the channel and overflowed global routing there by 67; a
# legalizer padding of two sites on them then found no site for two of
# their registers within its reach after the tree. The merger keeps its
# 500 um, on which it routed in runs 20 to 24: sized the same way (981 um)
# in run 25a, it added 43% of wire and overflowed by 407 at its own west end
# and at the crossing of the channels. At 500 um (run 25) its rows were
# about 0.9 full after the tree, and the ECO found no site there for 32 of
# 74 test-mode hold cells. At 650 um the same cells fill about 0.7 of the
# rows, and the merger spreads 150 um west, a third of run 25a's spread.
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
set merger_length 650.0
fence loader_end [list [expr {$channel_west + $port_room}] $channel_south \
                       [expr {$channel_west + $port_room + $loader_length}] $channel_north] {u_loader u_dispatch}
fence merger_end [list [expr {$channel_east - $merger_length}] $channel_south $channel_east $channel_north] {u_merger}
fence south_band [list $band_west $band_south $band_east $band_north] {u_ahb u_mbist u_tap}
