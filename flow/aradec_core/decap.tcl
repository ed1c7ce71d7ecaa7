# ----------------------------------------------------------------------------
# decap.tcl
# Decap cells of the partition before detailed routing
# ----------------------------------------------------------------------------

# Decap
# 4.5% of the cell area, above the 4% that the specification asks for, so
# that the cells added by routing repair do not take the share below it.
# Placed before detailed routing, the cells keep Metal1 clean.
add_decap_share sg13g2_decap_8 0.045 VDD
