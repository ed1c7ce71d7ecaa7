# ----------------------------------------------------------------------------
# scan.tcl
# Scan chains of the partition before detailed placement
# ----------------------------------------------------------------------------

# Chains
# Four chains of equal length, stitched down and up 40 um columns from west
# to east. The partition has no synchronizer, so no flop is kept off the
# chains or away from their ends. Detailed placement then legalizes the
# port buffers.
set scan_inputs  [lmap index {0 1 2 3} { format "scan_in\[%d\]" $index }]
set scan_outputs [lmap index {0 1 2 3} { format "scan_out\[%d\]" $index }]
stitch_chains scan_en $scan_inputs $scan_outputs 40.0 {} {}
