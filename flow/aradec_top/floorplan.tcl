# ----------------------------------------------------------------------------
# floorplan.tcl
# Partitions and ports of the top
# ----------------------------------------------------------------------------

# Partitions
source $::env(ARADEC_ROOT)/flow/aradec_top/cores.tcl

lassign [dict get $plan channel]  channel_west channel_south channel_east channel_north
lassign [dict get $plan vertical] gap_west - gap_east -
lassign [dict get $plan band]     band_west band_south band_east band_north
set core_width [expr {$gap_west - $channel_west}]

# Port groups
# The symbol pins face the loader at the west end of the centre channel, and
# the output pins the merger at its east end. The clocks, resets and test
# mode enter at the foot of the vertical channel, between the AHB pins to
# the west and the JTAG and scan pins to the east.
set symbol_ports [ports_matching {sym_*}]
set result_ports [ports_matching {out_*}]
set bus_ports    [ports_matching {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}]
set root_ports   [ports_matching {dec_clk dec_rst_n hclk hresetn tck trst_n test_mode}]
set test_ports   [ports_matching {tms tdi tdo scan_*}]

place_port_row $symbol_ports west  $channel_south $channel_north Metal3
place_port_row $result_ports east  $channel_south $channel_north Metal3
place_port_row $bus_ports    south [expr {$gap_west - 0.6 * $core_width}] [expr {$gap_west - 10.0}] Metal2
place_port_row $root_ports   south $gap_west $gap_east Metal2
place_port_row $test_ports   south [expr {$gap_east + 10.0}] [expr {$gap_east + 0.4 * $core_width}] Metal2
