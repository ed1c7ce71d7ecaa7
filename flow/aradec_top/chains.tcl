# ----------------------------------------------------------------------------
# chains.tcl
# Top scan chains before detailed placement
# ----------------------------------------------------------------------------

# Chains
# Four chains of equal length on scan_in[3:0] and scan_out[3:0], stitched
# down and up 40 um columns from west to east. The partitions' own chains
# reach the other scan ports through the RTL. The TAP stays off the chains,
# and no chain ends on the first stage of a synchronizer.
#
# In shift mode the test clock reaches the decode clock's registers about
# 5 ns after the test clock's own, since the tree delays them to meet the
# partitions' insertion delay. Each chain therefore runs from the decode
# clock's registers to the fabric clock's and then to the test clock's,
# from the latest clock to the earliest, so that no link between domains
# needs hold repair. Only the scan outputs do.
set scan_inputs  [lmap index {0 1 2 3} { format "scan_in\[%d\]" $index }]
set scan_outputs [lmap index {0 1 2 3} { format "scan_out\[%d\]" $index }]
stitch_chains scan_en $scan_inputs $scan_outputs 40.0 {u_tap/*} {*stage1*} {dec_clk hclk tck}
