# ----------------------------------------------------------------------------
# aradec_core_ports.sdc
# Partition port budgets, drivers and loads
# ----------------------------------------------------------------------------

# Port budgets
#
# Every port of the partition is timed against the one clock at its clock
# port. The budgets follow from the top floorplan, where the register at the
# top end of a port path sits in the loader or the merger at one end of the
# centre channel, or in the dispatch stage beside it. With partitions
# 2,110 um wide, the longest such path runs from the west end of the
# channel to the load ports of an east core, or from the output ports of a
# west core to the east end, about 2.8 mm.
#
#   top side, decode clock (ns)
#     launch or capture register, clock to output or setup    0.45
#     2.8 mm of buffered wire at 0.5 ns/mm                    1.40
#     fan-out of the load bus to four cores, merger select    0.40
#     clock arrival offset between the levels                 0.40
#     total                                                   2.65
#
#   partition side, decode clock (ns)
#     port buffer, up to four gate levels, setup              1.60
#     setup uncertainty                                       0.26
#     total                                                   1.86
#
# Both sides need less than half of the 8.680 ns period, so the period is
# split evenly and each side keeps at least 1.6 ns of margin. The outside
# delay of every data port is 4.340 ns in the functional and BIST modes.
#
# In shift and capture mode the test clock runs every register at 50 ns and
# the same split gives 25.0 ns. The scan ports (scan_en, scan_in, scan_out)
# come from the top's own pins, which the chip already gives 25.0 ns, and
# cross the top on the way, so they get 55% (27.5 ns) outside.

set port_period [get_property [get_clocks $port_clock] period]
set data_budget [expr {0.50 * $port_period}]
set scan_budget [expr {0.55 * $port_period}]

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs  [get_ports {rst_n ld_valid ld_sof ld_data[*] dq_ready cfg_max_iter[*] cfg_early_stop bist_en bist_cmd[*]}]
set data_outputs [get_ports {ld_ready dq_valid dq_last dq_fail dq_data[*] idle bist_fail[*]}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $data_inputs $scan_inputs]
set_load 0.020 [concat $data_outputs $scan_outputs]

# The clock port is driven like a leaf of the top's clock tree
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports dec_clk]

# ============================================================================
# Load, output and BIST ports
# ============================================================================

set outside [at_mean_arrival $port_clock]
set_input_delay  {*}$outside -max $data_budget $data_inputs
set_input_delay  {*}$outside -min 0.0          $data_inputs
set_output_delay {*}$outside -max $data_budget $data_outputs
set_output_delay {*}$outside -min 0.0          $data_outputs

# ============================================================================
# Scan ports
# ============================================================================

set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0.0          $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0          $scan_outputs
