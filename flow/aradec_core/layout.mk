# ----------------------------------------------------------------------------
# layout.mk
# Floorplan, placement and clock settings of the partition
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# Outline frozen at the RTL freeze from run 11, the first routed partition:
# its final standard cells (1,307,598 um2 with the clock tree, repair
# buffers, ties and spares) fill 50% of the placement rows that this
# outline leaves beside the SRAMs and their halos (2,615,196 um2), at 1.5:1
# on the site and row grid (run record "RTL freeze", section "Outlines")
export CORE_WIDTH  = 2245.44
export CORE_HEIGHT = 1496.88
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
# Repair works against estimates fitted to extraction and scaled per corner
# as sign-off scales its extracted wires (rc.tcl). With the fitted values
# the global-route estimate still read run 17b's worst path 0.26 ns better
# than extraction, so repair keeps 0.3 ns of setup margin, and the ECO stage
# takes what is left. A hold margin of 0.03 ns left one scan input at
# -0.015 ns (run 15).
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/rc.tcl
export SETUP_SLACK_MARGIN    = 0.3
export HOLD_SLACK_MARGIN     = 0.05
export SLEW_MARGIN           = 10
export CAP_MARGIN            = 10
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
