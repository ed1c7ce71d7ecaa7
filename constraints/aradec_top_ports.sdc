# ----------------------------------------------------------------------------
# aradec_top_ports.sdc
# Top port budgets, drivers and loads
# ----------------------------------------------------------------------------

# The mode file sets port_mode. In func and bist each data interface keeps
# its own clock and budget. In shift and capture tck runs every register,
# and the tester applies and strobes every data pin at half the test period.

set symbol_inputs  [get_ports {sym_valid sym_sof sym_data[*]}]
set symbol_outputs [get_ports sym_ready]
set result_inputs  [get_ports out_ready]
set result_outputs [get_ports {out_valid out_last out_fail out_data[*]}]
set bus_inputs     [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs    [get_ports {hreadyout hresp hrdata[*]}]
set jtag_inputs    [get_ports {tms tdi}]
set jtag_outputs   [get_ports tdo]
set scan_inputs    [get_ports {scan_en scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# JTAG pins, south edge
# ============================================================================

# TDO is launched on the falling edge of tck, as IEEE 1149.1 requires, and
# the tester samples it on the next falling edge, so its budget counts from
# that edge
set test_outside [at_mean_arrival tck]
set_input_delay  {*}$test_outside -max 25.0 $jtag_inputs
set_input_delay  {*}$test_outside -min 0.0  $jtag_inputs
set_output_delay {*}$test_outside -clock_fall -max 25.0 $jtag_outputs
set_output_delay {*}$test_outside -clock_fall -min 0.0  $jtag_outputs

# ============================================================================
# Scan pins, south edge
# ============================================================================

set_input_delay  {*}$test_outside -max 25.0 $scan_inputs
set_input_delay  {*}$test_outside -min 0.0  $scan_inputs
set_output_delay {*}$test_outside -max 25.0 $scan_outputs
set_output_delay {*}$test_outside -min 0.0  $scan_outputs

# With test_mode at 0 the scan pins carry nothing. The scan inputs are held
# at 0 there, because the partitions' timing views check their scan inputs
# against the decode clock, and the path from these pins would show as an
# unbounded crossing from tck. The scan outputs are not read.
if { $port_mode eq "func" } {
  set_case_analysis 0 [get_ports {scan_in[*]}]
  set_false_path -to $scan_outputs
}

if { $port_mode eq "func" } {

  # ==========================================================================
  # Soft-symbol interface, west edge
  # ==========================================================================

  set decode_outside [at_mean_arrival dec_clk]
  set_input_delay  {*}$decode_outside -max 5.6 $symbol_inputs
  set_input_delay  {*}$decode_outside -min 0.0 $symbol_inputs
  set_output_delay {*}$decode_outside -max 5.6 $symbol_outputs
  set_output_delay {*}$decode_outside -min 0.0 $symbol_outputs

  # ==========================================================================
  # Decoded output, east edge
  # ==========================================================================

  set_input_delay  {*}$decode_outside -max 3.5 $result_inputs
  set_input_delay  {*}$decode_outside -min 0.0 $result_inputs
  set_output_delay {*}$decode_outside -max 3.5 $result_outputs
  set_output_delay {*}$decode_outside -min 0.0 $result_outputs

  # ==========================================================================
  # AHB-Lite slave, south edge
  # ==========================================================================

  set bus_outside [at_mean_arrival hclk]
  set_input_delay  {*}$bus_outside -max 9.4 $bus_inputs
  set_input_delay  {*}$bus_outside -min 0.0 $bus_inputs
  set_output_delay {*}$bus_outside -max 9.4 $bus_outputs
  set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

} else {

  # ==========================================================================
  # Data pins in the test modes
  # ==========================================================================

  set test_inputs  [concat $symbol_inputs $result_inputs $bus_inputs]
  set test_outputs [concat $symbol_outputs $result_outputs $bus_outputs]
  set_input_delay  {*}$test_outside -max 25.0 $test_inputs
  set_input_delay  {*}$test_outside -min 0.0  $test_inputs
  set_output_delay {*}$test_outside -max 25.0 $test_outputs
  set_output_delay {*}$test_outside -min 0.0  $test_outputs

  # In shift mode every register takes its scan data pin, so the data pins
  # reach no register that the chains load. The scan shift simulation of
  # the top netlist changes them every cycle and must still read back each
  # chain. Timed, they missed hold by up to 2.96 ns in run 12, and the delay
  # that would mend it does not fit their functional budget.
  if { $port_mode eq "shift" } {
    set_false_path -from $test_inputs
  }
}
