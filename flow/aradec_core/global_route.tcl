# ----------------------------------------------------------------------------
# global_route.tcl
# Setup repair after the flow's hold repair at global route
# ----------------------------------------------------------------------------

# The flow repairs setup and then hold on the global routes. Hold buffers
# cost setup here as they did after the clock tree (run 17: the routed
# partition missed by 1.40 ns where global route had met 0.2 ns of margin),
# so setup is repaired once more and the moved nets routed again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
