# ----------------------------------------------------------------------------
# eco_round4.tcl
# Partition edits ahead of the fourth ECO round's repair
# ----------------------------------------------------------------------------

# A long enable wire
# u_app/_182_ (sg13g2_nor2_2, at x 985.9, y 1054.6 um) drives the enable
# of the APP array's group-51 clock gate at x 1521.6, y 574.6 um, about
# 1 mm of wire. Sign-off read 305.9 fF on its output against the cell's
# 300 fF in run 28, and the third round's extraction read it over again
# after its route (run 29); the round's repair_design counted the net as
# repaired without adding or resizing a cell. The path has 2.38 ns of setup
# slack (run 28), so the wire gets a sg13g2_buf_4 (1.2 pF) at the driver,
# which then drives the buffer's input alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_drivers {u_app/_182_}
set split 0
foreach name $long_drivers {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1014 "No instance $name"
  }
  set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set old_net [get_nets -of_objects $output]
  set loads [get_pins -of_objects $old_net -filter "direction==input"]
  lassign [$inst getLocation] x y
  incr split
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name long_wire_buffer_$split -net_name long_wire_net_$split
  # The loads must now hang on a new net
  foreach load $loads {
    if { [get_full_name [get_nets -of_objects $load]] eq [get_full_name $old_net] } {
      utl::error FLW 1016 "[get_full_name $load] is still on [get_full_name $old_net]"
    }
  }
  utl::info FLW 1015 [format "%s: %d loads behind a sg13g2_buf_4" $name [llength $loads]]
}
