# ----------------------------------------------------------------------------
# route.mk
# Routing and finishing settings of the partition
# ----------------------------------------------------------------------------

# ============================================================================
# Routing
# ============================================================================

# Global routing leaves about 45 overflowed tiles, all on the pin edge of
# D (R270), where L's mirrored edge has none. The cause is not settled. The
# overflow is left to the detailed router, which works at the pins.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/decap.tcl

# ============================================================================
# Finishing
# ============================================================================

# Fillers only, since the decap cells are placed before routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL   = 1
