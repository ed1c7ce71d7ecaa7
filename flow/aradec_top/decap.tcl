# ----------------------------------------------------------------------------
# decap.tcl
# Decap cells of the top before detailed routing
# ----------------------------------------------------------------------------

# Decap
# 4.5% of the top's own cell area, above the 4% that the specification
# asks for. Placed before detailed routing, the cells keep Metal1 clean.
add_decap_share sg13g2_decap_8 0.045 VDD
