# ----------------------------------------------------------------------------
# top.mk
# Build targets of the top level and the partition views
# ----------------------------------------------------------------------------

# ============================================================================
# Partition views
# ============================================================================

# The views come from the partition's final database. Each corner's Liberty
# is written in a session of its own, since a session with several corners
# gives every view the slow corner's clock-to-output times. VIEWS_SOURCE
# may name an earlier stage (4_cts) for a trial top before the partition is
# routed.
VIEWS_WORK   ?= $(CORE_WORK)_views
VIEWS_OUT     = $(VIEWS_WORK)/results/$(PLATFORM)/aradec_core/base
VIEWS_SOURCE ?= 6_final
VIEWS_FROM    = $(if $(filter 6_final,$(VIEWS_SOURCE)),$(CORE_FINAL),$(CORE_OUT))
VIEWS_CORNERS = fast typ slow
VIEWS_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(ROOT)/$(CORE_FLOW)/config.mk WORK_HOME=$(VIEWS_WORK) NUM_CORES=$(NUM_CORES) \
                CORE_RTL_DIR=$(CORE_RTL_DIR) ABSTRACT_SOURCE=$(VIEWS_SOURCE)

.PHONY: views-core

views-core: $(VIEWS_WORK)/aradec_core.lef

$(CORE_STAMP)/views: $(VIEWS_FROM)/$(VIEWS_SOURCE).odb $(CORE_FLOW)/views.tcl flow/lib/abstract.py FORCE
	$(write_stamp)

$(VIEWS_WORK)/aradec_core.lef: $(CORE_STAMP)/views
	mkdir -p $(VIEWS_OUT)
	cp $(VIEWS_FROM)/$(VIEWS_SOURCE).odb $(VIEWS_FROM)/$(VIEWS_SOURCE).sdc $(VIEWS_OUT)/
	if [ -f $(VIEWS_FROM)/$(VIEWS_SOURCE).spef ]; then cp $(VIEWS_FROM)/$(VIEWS_SOURCE).spef $(VIEWS_OUT)/; fi
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ORFS) CORNERS=$(corner) \
	  run RUN_SCRIPT=$(ROOT)/$(CORE_FLOW)/views.tcl RUN_LOG_NAME_STEM=views_$(corner) && \
	  cp $(VIEWS_OUT)/aradec_core_$(corner).lib $(VIEWS_OUT)/aradec_core_$(corner).windows $(VIEWS_WORK)/ &&) true
	cp $(VIEWS_OUT)/aradec_core.lef $(VIEWS_WORK)/

# ============================================================================
# Top level
# ============================================================================

TOP_WORK ?= $(ROOT)/build/aradec_top
TOP_OUT   = $(TOP_WORK)/results/$(PLATFORM)/aradec_top/base
TOP_STAMP = $(TOP_WORK)/stamps
TOP_FLOW  = flow/aradec_top
TOP_VIEWS ?= $(VIEWS_WORK)
TOP_ORFS  = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(ROOT)/$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
            CORE_VIEWS=$(TOP_VIEWS)

TOP_SETUP     = $(TOP_FLOW)/config.mk $(TOP_FLOW)/setup.tcl flow/lib/cells.mk $(TOP_FLOW)/outline.tcl $(wildcard flow/lib/*.tcl)
TOP_SDC       = $(TOP_FLOW)/flow.sdc $(wildcard constraints/aradec_top_*.sdc)
TOP_CORE      = $(addprefix $(TOP_VIEWS)/,aradec_core.lef aradec_core_slow.lib aradec_core_typ.lib aradec_core_fast.lib)
TOP_FLOORPLAN = $(addprefix $(TOP_FLOW)/,floorplan.tcl cores.tcl scan.tcl rows.tcl pdn.tcl tracks.tcl route.tcl)
TOP_PLACE     = $(addprefix $(TOP_FLOW)/,regions.tcl place.tcl spares.tcl chains.tcl antennas.tcl diodes.tcl)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top gds-top

synth-top: $(TOP_OUT)/1_synth.odb
floorplan-top: $(TOP_OUT)/2_floorplan.odb
place-top: $(TOP_OUT)/3_place.odb
cts-top: $(TOP_OUT)/4_cts.odb
grt-top: $(TOP_OUT)/5_1_grt.odb
route-top: $(TOP_OUT)/5_route.odb
final-top: $(TOP_OUT)/6_final.odb
gds-top: $(TOP_OUT)/6_final.gds

$(TOP_STAMP)/synth: $(LIB_RTL) $(TOP_RTL) $(TOP_SDC) $(TOP_SETUP) $(TOP_CORE) FORCE
	$(write_stamp)
$(TOP_STAMP)/floorplan: $(TOP_STAMP)/synth $(TOP_FLOORPLAN) FORCE
	$(write_stamp)
$(TOP_STAMP)/place: $(TOP_STAMP)/floorplan $(TOP_PLACE) FORCE
	$(write_stamp)
$(TOP_STAMP)/cts: $(TOP_STAMP)/place $(addprefix $(TOP_FLOW)/,clock.tcl balance.tcl shift_repair.tcl rc.tcl) $(CORE_FLOW)/rc.tcl FORCE
	$(write_stamp)
$(TOP_STAMP)/grt: $(TOP_STAMP)/cts FORCE
	$(write_stamp)
$(TOP_STAMP)/route: $(TOP_STAMP)/grt $(TOP_FLOW)/decap.tcl FORCE
	$(write_stamp)
$(TOP_STAMP)/final: $(TOP_STAMP)/route $(TOP_FLOW)/fill_supply.tcl FORCE
	$(write_stamp)

$(filter %.lib,$(TOP_CORE)): $(TOP_VIEWS)/aradec_core.lef

$(TOP_OUT)/1_synth.odb: $(TOP_STAMP)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Scan replacement runs as a step of its own between the floorplan and the
# macro placement, so that the constraints are read after it
$(TOP_OUT)/2_floorplan.odb: $(TOP_STAMP)/floorplan | $(TOP_OUT)/1_synth.odb
	$(TOP_ORFS) do-2_1_floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/scan.tcl RUN_LOG_NAME_STEM=2_1_scan
	$(TOP_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TOP_OUT)/3_place.odb: $(TOP_STAMP)/place | $(TOP_OUT)/2_floorplan.odb
	$(TOP_ORFS) do-place

# Hold in shift mode is repaired in a session of its own after the tree
$(TOP_OUT)/4_cts.odb: $(TOP_STAMP)/cts | $(TOP_OUT)/3_place.odb
	$(TOP_ORFS) do-4_1_cts
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair
	$(TOP_ORFS) do-4_cts

$(TOP_OUT)/5_1_grt.odb: $(TOP_STAMP)/grt | $(TOP_OUT)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

$(TOP_OUT)/5_route.odb: $(TOP_STAMP)/route | $(TOP_OUT)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_OUT)/6_final.odb: $(TOP_STAMP)/final | $(TOP_OUT)/5_route.odb
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The partitions' layout comes from the partition's own final GDS
$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(CORE_FINAL)/6_final.gds
	$(TOP_ORFS) ADDITIONAL_GDS=$(CORE_FINAL)/6_final.gds do-gds

# ============================================================================
# Top ECO
# ============================================================================

# The routed top is repaired on its extracted wires as the partition is.
# Its final database and GDS are the top's from then on. The full reroute
# of run 22 moved the top's hold by up to 0.11 ns, which a hold margin of
# 0.1 ns covered; the reroute now follows the kept global routes, and the
# margin is 0, since at 0.1 ns in run 25 ten hold cells at the merger's
# end of the channel found no free site there (no decap cell either).
#
# A session of its own repairs hold in the test modes first
# (TOP_ECO_TEST_HOLD = 1, the default), and its cells are routed before the
# functional repair reads the extracted wires: in run 29's trials the
# functional session saw the test session's new nets without wire (no
# parasitics) and read setup from sym_valid into the loader 0.98 ns better
# than the route that followed. In run 25 it was off, since the
# merger's 500 um end of the channel had no free site for 32 of its 74
# cells; with the 650 um stretch of run 27 it placed all of its cells (78,
# and 143 once the partitions' earliest output times were annotated).
TOP_FINAL = $(TOP_WORK)/results/$(PLATFORM)/aradec_top/eco
TOP_ECO   = $(TOP_ORFS) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_THREADS) ECO_HOLD_MARGIN=0.0 ECO_ROOM_TCL=$(ROOT)/$(TOP_FLOW)/eco_room.tcl \
            ECO_EDITS_TCL=$(ROOT)/$(TOP_FLOW)/eco_edits.tcl CORE_ODB=$(CORE_FINAL)/6_final.odb
TOP_ECO_TEST_HOLD ?= 1

.PHONY: eco-top
eco-top: $(TOP_FINAL)/6_final.gds

TOP_WINDOWS = $(addprefix $(TOP_VIEWS)/,aradec_core_slow.windows aradec_core_fast.windows)
$(TOP_WINDOWS): $(TOP_VIEWS)/aradec_core.lef

$(TOP_STAMP)/eco: $(TOP_STAMP)/final $(TOP_FLOW)/eco_test_hold.tcl $(TOP_FLOW)/parasitics.tcl $(TOP_FLOW)/eco_reset_repeaters.tcl $(TOP_FLOW)/eco_room.tcl $(TOP_FLOW)/eco_edits.tcl \
                  $(TOP_FLOW)/eco_partition_edges.tcl $(TOP_FLOW)/diodes.tcl \
                  $(TOP_FLOW)/windows.tcl $(TOP_WINDOWS) $(ECO_REPAIR) $(ECO_ROUTE) FORCE
	$(write_stamp)
$(TOP_STAMP)/eco_route: $(TOP_STAMP)/eco $(ECO_ROUTE) FORCE
	$(write_stamp)
$(TOP_STAMP)/eco_trim: $(TOP_STAMP)/eco_route $(addprefix $(TOP_FLOW)/,eco_trim_test.tcl eco_trim.tcl trim.tcl parasitics.tcl eco_room.tcl windows.tcl) $(ECO_TOUCHED) FORCE
	$(write_stamp)
$(TOP_STAMP)/eco_fill: $(TOP_STAMP)/eco_trim FORCE
	$(write_stamp)

$(TOP_FINAL)/5_1_eco.odb: $(TOP_STAMP)/eco | $(TOP_OUT)/6_final.odb
	mkdir -p $(TOP_FINAL)
	cp $(TOP_OUT)/6_final.odb $(TOP_FINAL)/5_0_final.odb
	cp $(TOP_OUT)/6_final.sdc $(TOP_FINAL)/5_0_routed.sdc
	cp $(TOP_OUT)/6_final.sdc $(TOP_FINAL)/5_1_grt.sdc
	$(if $(filter 1,$(TOP_ECO_TEST_HOLD)),$(TOP_ECO) run RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco_test_hold.tcl \
	  RUN_LOG_NAME_STEM=5_0_eco_test ECO_IN=5_0_final ECO_OUT=5_0_test && \
	  $(TOP_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco/route.tcl RUN_LOG_NAME_STEM=5_0_eco_test_route \
	  ECO_IN=5_0_test ECO_OUT=5_0_routed,cp $(TOP_FINAL)/5_0_final.odb $(TOP_FINAL)/5_0_routed.odb)
	$(TOP_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco/repair.tcl RUN_LOG_NAME_STEM=5_0_eco ECO_IN=5_0_routed ECO_OUT=5_1_eco

$(TOP_FINAL)/5_1_route.odb: $(TOP_STAMP)/eco_route | $(TOP_FINAL)/5_1_eco.odb
	$(TOP_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco/route.tcl RUN_LOG_NAME_STEM=5_1_eco_route ECO_IN=5_1_eco ECO_OUT=5_1_route

# The last misses of the routed top are trimmed on its extracted wires, the
# test modes' hold read in a session of their own, and the nets of the
# swapped cells routed, every other wire kept
$(TOP_FINAL)/5_2_route.odb: $(TOP_STAMP)/eco_trim | $(TOP_FINAL)/5_1_route.odb
	$(TOP_ECO) run RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco_trim_test.tcl RUN_LOG_NAME_STEM=5_1_trim_test ECO_IN=5_1_route ECO_OUT=5_1_trim
	$(TOP_ECO) run RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco_trim.tcl RUN_LOG_NAME_STEM=5_1_trim ECO_IN=5_1_route ECO_OUT=5_1_trim
	$(TOP_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco/route_touched.tcl RUN_LOG_NAME_STEM=5_2_eco_route ECO_IN=5_1_trim ECO_OUT=5_2_route

$(TOP_FINAL)/6_final.odb: $(TOP_STAMP)/eco_fill | $(TOP_FINAL)/5_2_route.odb
	$(TOP_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Activ fill of the margins goes into the streamed GDS, the same for the
# late change's
TOP_ACTIV_FILL = $(or $(PYTHON_EXE),python3) $(ROOT)/$(TOP_FLOW)/activ_fill.py --top aradec_top

$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_final.odb $(CORE_FINAL)/6_final.gds $(TOP_FLOW)/activ_fill.py
	$(TOP_ECO) ADDITIONAL_GDS=$(CORE_FINAL)/6_final.gds do-gds
	$(TOP_ACTIV_FILL) $@
