# ----------------------------------------------------------------------------
# decap.tcl
# Decap cells of the top before detailed routing
# ----------------------------------------------------------------------------

# Decap
# 4.5% of the top's own cell area, above the 4% that the specification
# asks for. Placed before detailed routing, the cells keep Metal1 clean.
add_decap_share sg13g2_decap_8 0.045 VDD

# Spare tie nets
# The tie cells that split the spares' inputs take the gates' dont_touch
# onto their nets, and antenna repair stops (ODB-0373) where it must add a
# diode to one. The gates keep theirs.
set tie_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    incr tie_nets
  }
}
utl::info FLW 905 "Cleared dont_touch on $tie_nets nets before detailed routing"
