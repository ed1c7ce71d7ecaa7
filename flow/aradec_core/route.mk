# ----------------------------------------------------------------------------
# route.mk
# Routing and finishing settings of the partition
# ----------------------------------------------------------------------------

# ============================================================================
# Routing
# ============================================================================

export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(BLOCK_DIR)/decap.tcl

# ============================================================================
# Finishing
# ============================================================================

# Fillers only, since the decap cells are placed before routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL   = 1
