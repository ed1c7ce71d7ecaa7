# ----------------------------------------------------------------------------
# eco_round3.tcl
# Partition edits ahead of the third ECO round's repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lane input clock delay
# Every path that missed setup in run 28, and every one within 0.35 ns of
# missing it but one, ends at a lane's input register (lane_input), fed
# from a variable unit's zero flag across the crossbar. Their clock leaves
# the tree behind the lanes' clock gate and reaches the lane inputs 0.70 ns
# before it reaches the variable units at the slow corner (3.27 against
# 3.98 ns in run 28), so the longest path of the partition also has the
# clock skew against it. The paths that leave these registers have 2.2 ns
# or more to spare, and their data hold 0.45 ns or more at the fast corner.
# Each register whose setup slack is under 0.25 ns and whose outgoing paths
# keep 1 ns gets one delay cell in front of its clock pin, placed at the
# register. A sg13g2_dlygate4sd2_1 adds about 0.27 ns at the slow corner
# and 0.13 ns at the fast one (trial on run 28's sign-off parasitics: worst
# setup of these registers from -0.076 to +0.19 ns, clock-pin slew 41 ps);
# the route that follows each round lost up to 0.17 ns in earlier rounds.
# Their scan-data inputs then miss hold by up to 0.05 ns at the fast corner,
# which the round's hold repair takes up on the scan path.
set skew_limit  0.25
set skew_spare  1.0
set skew_cell   sg13g2_dlygate4sd2_1

set registers {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 5000 \
               -endpoint_path_count 1 -slack_max $skew_limit] {
  set pin [$end pin]
  if { [$pin is_top_level_port] } {
    continue
  }
  lappend registers [get_full_name [$pin instance]] [expr {[$end slack] * 1e9}]
}

set delayed 0
foreach {name slack} [lsort -stride 2 -unique -index 0 $registers] {
  set cell [get_cells $name]
  set clock_pin [get_pins -quiet $name/CLK]
  if { $clock_pin eq "" } {
    continue
  }
  set worst_out 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set out [get_property $pin slack_max]
    if { [string is double -strict $out] && $out < $worst_out } {
      set worst_out $out
    }
  }
  if { $worst_out < $skew_spare } {
    utl::info FLW 1002 [format "%s: setup %.3f ns, outgoing %.3f ns, not delayed" $name $slack $worst_out]
    continue
  }
  set register [sta::sta_to_db_inst $cell]
  set old_net [[$register findITerm CLK] getNet]
  lassign [$register getLocation] x y
  incr delayed
  insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_skew_delay_$delayed -net_name clock_skew_net_$delayed
  set new_net [[$register findITerm CLK] getNet]
  if { $new_net eq "NULL" || $new_net eq $old_net } {
    utl::error FLW 1003 "No new clock net for $name"
  }
  $new_net setSigType CLOCK
  utl::info FLW 1004 [format "%s: setup %.3f -> %.3f ns behind a delay cell" $name $slack \
    [get_property [get_pins $name/D] slack_max]]
}
if { !$delayed } {
  utl::error FLW 1005 "No register clock pin delayed"
}
utl::info FLW 1006 "$delayed register clock pins delayed"

# A tie net that extraction reads apart
# OpenRCX writes spare_98_low partly annotated in runs 23, 26 and 28: the
# spare flop's SCD pin gets a via and a node that join nothing else, though
# the database wire joins it to the via over the D pin (LVS connects it).
# Routing the same pins again in run 28 drew the same shape. The flop's
# three tied inputs get a tie cell of their own, placed beside the flop,
# so that both nets are drawn anew with other pins.
set flop [$block findInst spare_98_flop]
set old_tie [$block findNet spare_98_low]
if { $flop eq "NULL" || $old_tie eq "NULL" } {
  utl::error FLW 1007 "No spare_98_flop or spare_98_low"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_98_tie_flop]
lassign [$flop getLocation] x y
$tie setLocation [expr {$x - 2 * [[$tie getMaster] getWidth]}] $y
$tie setPlacementStatus PLACED
set flop_tie [odb::dbNet_create $block spare_98_flop_low]
[$tie findITerm L_LO] connect $flop_tie
foreach pin {D SCD SCE} {
  set iterm [$flop findITerm $pin]
  if { [$iterm getNet] ne $old_tie } {
    utl::error FLW 1008 "spare_98_flop/$pin is not on spare_98_low"
  }
  $iterm disconnect
  $iterm connect $flop_tie
}
lappend ::eco_reroute spare_98_low spare_98_flop_low
utl::info FLW 1009 "spare_98_flop tied by spare_98_tie_flop"
