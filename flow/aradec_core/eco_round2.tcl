# ----------------------------------------------------------------------------
# eco_round2.tcl
# Partition edits ahead of the second ECO round's repair
# ----------------------------------------------------------------------------

# Clock-pin slew
# The specification holds the slew at registers' clock pins to 150 ps at the
# typical corner. In run 26 one leaf of the APP array's group 63 read
# 153.6 ps there: its buffer drove seven registers spread over 300 um with
# 170 fF of wire. This session loads the slow and fast corners, and the
# slow one, with sign-off's 12% more wire capacitance, read 190.2 ps on the
# same pin, 24% above the typical. Every register clock pin over 165 ps at
# the slow corner (about 133 ps typical) gets a buffer of its own, placed at
# its register, so that the long wire ends at the buffer's input and the
# pin is driven over a short one. The pins that are over on one leaf lay
# up to 300 um apart in run 26 (five pins on three leaves), so one buffer
# between them would still drive a long wire.
set limit 0.165
set buffer_cell sg13g2_buf_8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set over {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew eq "INF" || $slew <= $limit } {
    continue
  }
  lappend over $pin
  utl::info FLW 991 [format "%s: %.1f ps at the slow corner on %s" [get_full_name $pin] \
    [expr {$slew * 1000}] [get_full_name [get_nets -of_objects $pin]]]
}

set split 0
foreach pin $over {
  set register [sta::sta_to_db_inst [$pin instance]]
  set old_net [[$register findITerm CLK] getNet]
  lassign [$register getLocation] x y
  incr split
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_slew_buffer_$split -net_name clock_slew_net_$split
  # The command may change the names that it is given, so the new net is
  # found from the register
  set new_net [[$register findITerm CLK] getNet]
  if { $new_net eq "NULL" || $new_net eq $old_net } {
    utl::error FLW 994 "No new clock net for [get_full_name $pin]"
  }
  $new_net setSigType CLOCK
  utl::info FLW 992 [format "%s: %.1f ps behind a buffer of its own" [get_full_name $pin] \
    [expr {[get_property $pin slew_max] * 1000}]]
}
utl::info FLW 993 "$split register clock pins given a buffer for slew"

# A tie net that extraction reads apart
# OpenRCX writes the SCD pin of spare_98_low as an island in runs 23 and 26:
# the net's Metal2 segment that joins the SCD pin's via to the D pin's via
# is missing from its SPEF. The net is routed again here (repair.tcl routes
# the nets named in ::eco_reroute).
lappend ::eco_reroute spare_98_low
