# ----------------------------------------------------------------------------
# aradec_top_resets.sdc
# Asynchronous reset inputs of the top
# ----------------------------------------------------------------------------

# dec_rst_n asserts at once and is released through the two-flop reset
# synchronizer of the decode domain. trst_n is released while TMS is high,
# so the TAP stays in Test-Logic-Reset whatever the timing of the release.
# Both get a bound of one decode period and no hold check.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports {dec_rst_n trst_n}]
set_false_path -hold -from [get_ports {dec_rst_n trst_n}]

# hresetn is the bus's reset, released on an hclk edge, and has the bus's
# budget. It ends at hclk registers alone: their removal and recovery, the
# CTRL hold registers' load enable, and the register that carries its level
# into the decode domain.
