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

# Fillers only, since the decap cells are placed before routing. The wide
# fillers come from flow/lib/cells.mk.
export USE_FILL = 1
