# ----------------------------------------------------------------------------
# config.mk
# Flow settings for the four-core top level
# ----------------------------------------------------------------------------

export ARADEC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR           = $(ARADEC_ROOT)/flow/aradec_top
CORE_VIEWS         ?= $(ARADEC_ROOT)/build/aradec_core_views

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = aradec_top
export DESIGN_NICKNAME = aradec_top
export FLOW_VARIANT    = base
export NUM_CORES      ?= 4
export OR_SEED         = 7

# ============================================================================
# Design and views
# ============================================================================

# The partition enters as a black box, by its abstract and timing views
export VERILOG_FILES = $(addprefix $(ARADEC_ROOT)/rtl/lib/,clk_gate.sv clk_mux.sv rst_sync.sv sync_2ff.sv) \
                       $(sort $(wildcard $(ARADEC_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = aradec_core
export SDC_FILE         = $(BLOCK_DIR)/flow.sdc

export CORE_LEF             = $(CORE_VIEWS)/aradec_core.lef
export ADDITIONAL_LEFS      = $(CORE_LEF)
export ADDITIONAL_SLOW_LIBS = $(CORE_VIEWS)/aradec_core_slow.lib
export ADDITIONAL_FAST_LIBS = $(CORE_VIEWS)/aradec_core_fast.lib
export ADDITIONAL_TYP_LIBS  = $(CORE_VIEWS)/aradec_core_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export LOAD_ADDITIONAL_FILES = 0

export CORNERS      = slow fast
export PLATFORM_TCL = $(BLOCK_DIR)/setup.tcl

# ============================================================================
# Synthesis
# ============================================================================

# Mapped against the slow corner, which sets the clock
export LIB_FILES              = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS     = 1

# ============================================================================
# Floorplan
# ============================================================================

# Sizes of the arrangement around the four partitions, in um (aradec
# specification, section 9). The outline follows from the partition's LEF.
# The side margins are wider than one global-route tile (7.2 um): at 5.28 um
# the east margin got no routing capacity, and nets from the merger to the
# south band crossed a partition with overflow (run 20t).
export TOP_CHANNEL     = 40.0
export TOP_SOUTH_BAND  = 30.0
export TOP_BAR         = 30.0
export TOP_BAR_GAP     = 5.0
export TOP_SIDE_MARGIN = 10.0
export TOP_CORE_HALO   = 2.0

TOP_OUTLINE = $(shell tclsh $(BLOCK_DIR)/outline.tcl $(CORE_LEF) 2>/dev/null)
export DIE_AREA  = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))

export FOOTPRINT_TCL       = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/cores.tcl
export MACRO_PLACE_HALO    = $(TOP_CORE_HALO) $(TOP_CORE_HALO)
export TAPCELL_TCL         = $(BLOCK_DIR)/rows.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export MAKE_TRACKS         = $(BLOCK_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(BLOCK_DIR)/route.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1

# ============================================================================
# Placement
# ============================================================================

# The loader and dispatch cells crowded the west end of the centre channel
# at 0.50, where the channel's 37.8 um carry every net from the west ports.
# At 0.35 the repair after the tree, with its wider setup margin and the
# input pads, overflowed there again by 40 (trial 20); 0.25 routed clean.
export PLACE_DENSITY         = 0.25
export GPL_TIMING_DRIVEN     = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL  = $(BLOCK_DIR)/chains.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/antennas.tcl
# Repair after the tree judges the corner-scaled estimates of rc.tcl, whose
# setup still read 0.4 ns better than sign-off's on run 18's worst paths
# (out_ready and sym_valid into the merger and the loader), and 0.14 ns
# better hold on a partition output into the merger. The setup margin also
# keeps hold buffers off pins where the long paths have less to spare.
export SETUP_SLACK_MARGIN    = 0.4
export HOLD_SLACK_MARGIN     = 0.1
export TNS_END_PERCENT       = 100

# ============================================================================
# Clock tree
# ============================================================================

# IHP's fanout limit of 8 binds the tree, so leaves hold 8 sinks at most.
# The clock nets take no wider spacing: the centre channel's west end was
# one track short in a few routing tiles, where the clock nets run with the
# loader's.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 100 -balance_levels -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl

# Repair after the tree cloned a root clock mux in run 12, which split the
# decode clock's tree behind the test clock's path
export SKIP_GATE_CLONING = 1

# ============================================================================
# Routing
# ============================================================================

# The diodes are placed again ahead of global routing, for the gates that
# the clock tree and timing repair have put on partition outputs
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/antennas.tcl

# The incremental global route after the flow's repair stopped with
# GRT-0232 though the first route had no overflow. The top repairs slew,
# capacitance and timing after the clock tree instead, with margins for
# the longer routed wires.
export SKIP_INCREMENTAL_REPAIR = 1
export SLEW_MARGIN             = 30
export CAP_MARGIN              = 20
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/decap.tcl

# ============================================================================
# Finishing
# ============================================================================

# Fillers only, since the decap cells are placed before routing. The wide
# fillers come from flow/lib/cells.mk.
include $(ARADEC_ROOT)/flow/lib/cells.mk
export USE_FILL = 1

# The fill tool does not see the supply lines' via stacks
export POST_DENSITY_FILL_TCL = $(BLOCK_DIR)/fill_supply.tcl

export SKIP_REPORT_METRICS = 1
