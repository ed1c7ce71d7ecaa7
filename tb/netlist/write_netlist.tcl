# ----------------------------------------------------------------------------
# write_netlist.tcl
# Netlist of a placed database for simulation
# ----------------------------------------------------------------------------

read_db $::env(NETSIM_DB)
write_verilog $::env(NETSIM_NETLIST)
