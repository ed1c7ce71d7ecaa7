# ----------------------------------------------------------------------------
# aradec_top_crossings.sdc
# Clock-domain crossings of the functional clocks
# ----------------------------------------------------------------------------

# Every crossing ends on a synchronizer's first stage, or on a register
# that a synchronized handshake enables, and is bounded to one decode
# period without a hold check. The registers are found by their paths in
# the hierarchy that synthesis keeps, and named as cells, since scan
# insertion replaces them with new pins.

# ============================================================================
# hclk to dec_clk
# ============================================================================

# The CTRL handshake request is taken up by a two-flop synchronizer
set request_sync [get_cells u_cfg_sync/u_request_sync/stage1*]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# The fabric reset's level, a plain hclk register, is taken up by a
# two-flop synchronizer for the CTRL shadow and clears the frame-error
# toggle through a reset synchronizer
set fabric_level  [get_cells fabric_rst_level_n*]
set fabric_resets [get_cells {u_cfg_sync/u_fabric_reset_sync/stage1* u_event_sync/u_toggle_reset_sync/stage*}]
set_max_delay 8.680 -ignore_clock_latency -from $fabric_level -to $fabric_resets
set_false_path -hold -from $fabric_level -to $fabric_resets

# The held CTRL fields are stable while the synchronized request loads the
# shadow, so they are bounded like the request
set hold_fields   [get_cells {u_cfg_sync/hold_max_iter* u_cfg_sync/hold_early_stop*}]
set shadow_fields [get_cells {u_cfg_sync/cfg_max_iter* u_cfg_sync/cfg_early_stop*}]
set_max_delay 8.680 -ignore_clock_latency -from $hold_fields -to $shadow_fields
set_false_path -hold -from $hold_fields -to $shadow_fields

# ============================================================================
# dec_clk to hclk
# ============================================================================

# The handshake acknowledge and the frame-error toggle are taken up by
# two-flop synchronizers
set fabric_syncs [get_cells {u_cfg_sync/u_ack_sync/stage1* u_event_sync/u_toggle_sync/stage1*}]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks dec_clk] -to $fabric_syncs
set_false_path -hold -from [get_clocks dec_clk] -to $fabric_syncs

# ============================================================================
# tck to dec_clk
# ============================================================================

# The BIST RUN level is taken up by a two-flop synchronizer
set run_sync [get_cells u_run_sync/u_run_sync/stage1*]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks tck] -to $run_sync
set_false_path -hold -from [get_clocks tck] -to $run_sync

# ============================================================================
# dec_clk to tck
# ============================================================================

# The 22 BIST status levels and the RUN ready level are taken up by
# two-flop synchronizers
set status_syncs [get_cells {u_status_sync/gen_bit*/stage1* u_run_ready_sync/stage1*}]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks dec_clk] -to $status_syncs
set_false_path -hold -from [get_clocks dec_clk] -to $status_syncs
