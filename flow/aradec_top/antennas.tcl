# ----------------------------------------------------------------------------
# antennas.tcl
# Antenna diodes at the partition boundaries
# ----------------------------------------------------------------------------

# Diodes that exist are kept, so the script can run again after later
# steps have added gates
source $::env(ARADEC_ROOT)/flow/aradec_top/diodes.tcl
partition_diodes

# Supplies and legal sites for the new cells
global_connect
# The hold buffers of the scan ports crowd the narrow south band, where the
# stock displacement limit left a register unplaced
detailed_placement -max_displacement {2000 300}
utl::info FLW 941 "Placement violations after the diodes: [check_placement -verbose]"
