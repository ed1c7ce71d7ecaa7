# ----------------------------------------------------------------------------
# layout.mk
# Floorplan, placement and clock settings of the partition
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the first synthesis, as outline.tcl derives it: 1,024,000 um2
# of cells after scan replacement grow by 6% when placed, as the first
# placement measured, to 1,085,000 um2, which fills 49% of the core less the
# SRAMs and their halos (739,000 um2)
export CORE_WIDTH  = 2109.60
export CORE_HEIGHT = 1406.16
export DIE_AREA    = 0 0 $(CORE_WIDTH) $(CORE_HEIGHT)
export CORE_AREA   = 0 0 $(CORE_WIDTH) $(CORE_HEIGHT)

export MACRO_HALO          = 20
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export FOOTPRINT_TCL       = $(BLOCK_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(BLOCK_DIR)/rows.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export MAKE_TRACKS         = $(BLOCK_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(BLOCK_DIR)/route.tcl
export IO_PLACER_V         = Metal4
export IO_PLACER_H         = Metal3
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export PRE_DETAIL_PLACE_TCL  = $(BLOCK_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/detail_place.tcl
export SETUP_SLACK_MARGIN    = 0.0
export HOLD_SLACK_MARGIN     = 0.03
export TNS_END_PERCENT       = 100

# ============================================================================
# Clock tree
# ============================================================================

# IHP's fanout limit of 8 binds the tree, so leaves hold 8 sinks at most.
# The tree builder balances the gated branches, two gate levels deep in
# the lanes, by levels of buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 100 -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
