# ----------------------------------------------------------------------------
# rc.tcl
# Wire estimates for repair after the clock tree
# ----------------------------------------------------------------------------

# Layers, scaled for each corner as in the partition
source $::env(ARADEC_ROOT)/flow/aradec_core/rc.tcl

# Clock wires
# The platform's clock wire estimate (2.5 ohm/um) put the merger's far
# leaves 0.8 ns late at the fast corner against run 18's extraction, so
# out_ready's paths were padded for hold that sign-off found 0.5 ns over,
# at the cost of their setup. With Metal4's values the estimate of the
# tightest of those paths came within 0.02 ns of sign-off's.
foreach corner $::env(CORNERS) {
  if { [dict exists $rc_scale $corner] } {
    set_wire_rc -corner $corner -clock -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * [dict get $rc_scale $corner]}]
  }
}

# TopMetal1
# The platform's file sets no values for TopMetal1, which the top routes on,
# so its wires were estimated as free. They take the technology LEF's sheet
# values at the minimum width of 1.64 um (0.021 ohm a square, 5.64E-06
# pF/um2 and 5.08E-05 pF/um of edge).
foreach corner $::env(CORNERS) {
  if { [dict exists $rc_scale $corner] } {
    set_layer_rc -corner $corner -layer TopMetal1 -resistance 1.28E-05 \
      -capacitance [expr {1.11E-04 * [dict get $rc_scale $corner]}]
  }
}
