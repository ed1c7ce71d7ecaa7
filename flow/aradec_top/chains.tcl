# ----------------------------------------------------------------------------
# chains.tcl
# Top scan chains before detailed placement
# ----------------------------------------------------------------------------

# Chains
# Four chains on scan_in[3:0] and scan_out[3:0], stitched down and up
# 40 um columns from west to east. The partitions' own chains reach the
# other scan ports through the RTL. The TAP stays off the chains, and no
# chain ends on the first stage of a synchronizer.
#
# Each chain holds the registers of one clock only. A link from one clock
# to another was timed in functional mode through the scan data pin, as a
# path between the two clocks (-9.19 ns from the merger to the AHB slave
# in run 12), since the pin's setup check does not depend on the enable.
set scan_inputs  [lmap index {0 1 2 3} { format "scan_in\[%d\]" $index }]
set scan_outputs [lmap index {0 1 2 3} { format "scan_out\[%d\]" $index }]
stitch_chains scan_en $scan_inputs $scan_outputs 40.0 {u_tap/*} {*stage1*} {dec_clk hclk tck}
