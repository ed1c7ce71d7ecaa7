# ----------------------------------------------------------------------------
# clock.tcl
# Port budgets and timing repair after the clock tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(ARADEC_ROOT)/flow/aradec_top/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency trims
# Port registers of each clock to within 0.2 ns of their latest leaf, then
# the test clock's own registers and the fabric tree's test input to the
# decode tree's median in the test modes. Run 14 clocked the TAP 7 ns and
# the bus registers 4.8 ns ahead of the decode registers there, and the
# loader's input registers 1 ns behind the merger's output registers.
source $::env(ARADEC_ROOT)/flow/aradec_top/balance.tcl
balance_port_leaves dec_clk [get_ports {sym_valid sym_sof sym_data[*] out_ready}] \
  [get_ports {sym_ready out_valid out_last out_fail out_data[*]}] 0.2
balance_port_leaves hclk [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}] \
  [get_ports {hreadyout hresp hrdata[*]}] 0.2
balance_port_leaves tck [get_ports {tms tdi}] [get_ports tdo] 0.2
balance_test_clock tck dec_clk hclk

# The budgets follow the trimmed tree
read_sdc $::env(ARADEC_ROOT)/flow/aradec_top/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Functional repair
# Slew and capacitance are repaired again after hold, since the delay cells
# that hold repair put on the BIST broadcast nets drove them alone (7.5 ns
# of slew at the partitions in run 12)
repair_design_helper
repair_timing_helper
repair_design_helper
detailed_placement

# Test mode net
# test_mode is held at 0 in the functional view, and repair skips a net
# that case analysis holds, so run 14 left it one unbuffered net across the
# die (4.1 ns of slew at the partitions). It is repaired with the case
# analysis lifted, then held again.
unset_case_analysis [get_ports test_mode]
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# Long wires
# Nets across the channels were routed longer than their estimates, and
# their drivers missed the capacitance limit by 25% in run 14 (a scan
# output's port buffer and a BIST command register)
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length 600
detailed_placement

report_worst_slack -max
report_worst_slack -min
