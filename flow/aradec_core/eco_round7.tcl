# ----------------------------------------------------------------------------
# eco_round7.tcl
# Partition edits ahead of the seventh ECO round's repair: a second clock
# delay at the lane input registers still short of setup
# ----------------------------------------------------------------------------

# Each round routes every net again along the kept global routes, and that
# route moves a path by up to 0.12 ns: the sixth round's took setup from
# g_slot[7].u_var/zero_stored into g_lane[9].u_lane/lane_input[3] from
# +0.08 to -0.04 ns, behind the third round's clock delay (eco_round3.tcl,
# -0.108 to +0.152 ns there). A route that keeps the other nets' wires
# does not serve the partition: read back, its own wires at the vias
# (spacing, shorts and minimum area, mostly on Metal2) gave 599,104
# violations in the first iteration and 596,994 in the second. So the
# registers that the route can tip over get setup margin from their clock
# instead of from their data path. Every register whose setup slack on the
# sixth round's extracted wires is under 0.15 ns, whose outgoing paths keep
# 1 ns and whose data hold keeps 0.2 ns at the fast corner gets one more
# sg13g2_dlygate4sd2_1 in front of its clock pin, at the register (about
# 0.27 ns at the slow corner and 0.13 ns at the fast one). The others are
# left to the round's setup repair and reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_limit 0.15
set delay_spare 1.0
set delay_hold  0.2
set delay_cell  sg13g2_dlygate4sd2_1

set ends [dict create]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 5000 \
               -endpoint_path_count 1 -slack_max $delay_limit] {
  set pin [$end pin]
  if { ![$pin is_top_level_port] } {
    dict set ends [get_full_name [$pin instance]] [expr {[$end slack] * 1e9}]
  }
}
if { [dict size $ends] == 0 } {
  utl::error FLW 1060 "No register under $delay_limit ns of setup slack"
}

# The worst slack of a kind over a cell's pins of a direction
proc worst_pin_slack { cell direction kind } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==$direction"] {
    set slack [get_property $pin $kind]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set delayed 0
foreach name [lsort [dict keys $ends]] {
  set slack [dict get $ends $name]
  set cell [get_cells $name]
  set clock_pin [get_pins -quiet $name/CLK]
  set out  [worst_pin_slack $cell output slack_max]
  set hold [expr {[llength [get_pins -quiet $name/D]] ? [get_property [get_pins $name/D] slack_min] : -1e9}]
  if { $clock_pin eq "" || $out < $delay_spare || ![string is double -strict $hold] || $hold < $delay_hold } {
    utl::info FLW 1061 [format "%s: setup %.3f ns, outgoing %.3f ns, hold %s ns, not delayed" \
      $name $slack $out $hold]
    continue
  }
  set register [sta::sta_to_db_inst $cell]
  set old_net [[$register findITerm CLK] getNet]
  lassign [$register getLocation] x y
  incr delayed
  insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_margin_delay_$delayed -net_name clock_margin_net_$delayed
  set new_net [[$register findITerm CLK] getNet]
  if { $new_net eq "NULL" || $new_net eq $old_net } {
    utl::error FLW 1062 "No new clock net for $name"
  }
  $new_net setSigType CLOCK
  utl::info FLW 1063 [format "%s: setup %.3f -> %.3f ns, hold %.3f -> %.3f ns behind a second delay cell" \
    $name $slack [get_property [get_pins $name/D] slack_max] $hold [get_property [get_pins $name/D] slack_min]]
}
if { !$delayed } {
  utl::error FLW 1064 "No register clock pin delayed"
}
utl::info FLW 1065 "$delayed register clock pins delayed once more"
