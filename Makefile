# ----------------------------------------------------------------------------
# Makefile
# Builds and checks of the decoder, both levels
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
ROOT      := $(CURDIR)
PLATFORM   = ihp-sg13g2

export ARADEC_ROOT := $(ROOT)

# Thread counts of the flow's stages, pinned, since a run repeats exactly
# only at the same thread count: eight for the partition and the top's
# flow, four for the top's ECO and the late change, as in the top's run
# 32. A clean build of the partition differs from run 30 from detailed
# routing on: run 30's stages up to there were built before commit 65f3f97,
# which changed how the flow reads the cell LEF, and from the same global
# routes the release's detailed routing assigned other tracks (43,090
# vertical wires against 42,956). NUM_CORES is the thread count of the
# checks.
CORE_THREADS    ?= 8
TOP_THREADS     ?= 8
TOP_ECO_THREADS ?= 4

LIB_RTL       = $(wildcard rtl/lib/*.sv)
CORE_RTL_DIR ?= $(ROOT)/rtl/core
CORE_RTL      = $(wildcard $(CORE_RTL_DIR)/*.sv)
TOP_RTL       = $(wildcard rtl/top/*.sv)

.PHONY: all
all: place-top

# ============================================================================
# Stage stamps
# ============================================================================

# A stage's stamp holds the checksums of its inputs and of the stamp of the
# stage before it, without their paths, and is rewritten only when they
# change. A stage is thus
# redone when the content of an input changes, never for a newer date alone.
# Each level keeps its stamps in its own work folder.
define write_stamp
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) | cut -d ' ' -f 1 > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "stamp $(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Partition aradec_core
# ============================================================================

CORE_WORK ?= $(ROOT)/build/aradec_core
CORE_OUT   = $(CORE_WORK)/results/$(PLATFORM)/aradec_core/base
CORE_STAMP = $(CORE_WORK)/stamps
CORE_FLOW  = flow/aradec_core
CORE_ORFS  = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(ROOT)/$(CORE_FLOW)/config.mk WORK_HOME=$(CORE_WORK) NUM_CORES=$(CORE_THREADS) \
             CORE_RTL_DIR=$(CORE_RTL_DIR)

CORE_SDC       = $(CORE_FLOW)/flow.sdc $(wildcard constraints/aradec_core_*.sdc)
CORE_SYNTH     = $(CORE_FLOW)/config.mk $(CORE_FLOW)/setup.tcl flow/lib/cells.mk $(CORE_SDC)
CORE_FLOORPLAN = $(CORE_FLOW)/layout.mk $(wildcard flow/lib/*.tcl) \
                 $(addprefix $(CORE_FLOW)/,floorplan.tcl macros.tcl rows.tcl pdn.tcl tracks.tcl route.tcl rc.tcl)
CORE_PLACE     = $(addprefix $(CORE_FLOW)/,global_place.tcl scan.tcl detail_place.tcl)

.PHONY: synth-core floorplan-core place-core cts-core grt-core route-core final-core gds-core

synth-core: $(CORE_OUT)/1_synth.odb
floorplan-core: $(CORE_OUT)/2_floorplan.odb
place-core: $(CORE_OUT)/3_place.odb
cts-core: $(CORE_OUT)/4_cts.odb
grt-core: $(CORE_OUT)/5_1_grt.odb
route-core: $(CORE_OUT)/5_route.odb
final-core: $(CORE_OUT)/6_final.odb
gds-core: $(CORE_OUT)/6_final.gds

$(CORE_STAMP)/synth: $(LIB_RTL) $(CORE_RTL) $(CORE_SYNTH) FORCE
	$(write_stamp)
$(CORE_STAMP)/floorplan: $(CORE_STAMP)/synth $(CORE_FLOORPLAN) FORCE
	$(write_stamp)
$(CORE_STAMP)/place: $(CORE_STAMP)/floorplan $(CORE_PLACE) FORCE
	$(write_stamp)
$(CORE_STAMP)/cts: $(CORE_STAMP)/place $(CORE_FLOW)/clock.tcl FORCE
	$(write_stamp)
$(CORE_STAMP)/grt: $(CORE_STAMP)/cts $(CORE_FLOW)/route.mk $(CORE_FLOW)/global_route.tcl FORCE
	$(write_stamp)
$(CORE_STAMP)/route: $(CORE_STAMP)/grt $(CORE_FLOW)/decap.tcl FORCE
	$(write_stamp)
$(CORE_STAMP)/final: $(CORE_STAMP)/route FORCE
	$(write_stamp)

$(CORE_OUT)/1_synth.odb: $(CORE_STAMP)/synth
	$(CORE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(CORE_OUT)/2_floorplan.odb: $(CORE_STAMP)/floorplan | $(CORE_OUT)/1_synth.odb
	$(CORE_ORFS) do-floorplan

$(CORE_OUT)/3_place.odb: $(CORE_STAMP)/place | $(CORE_OUT)/2_floorplan.odb
	$(CORE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(CORE_OUT)/4_cts.odb: $(CORE_STAMP)/cts | $(CORE_OUT)/3_place.odb
	$(CORE_ORFS) do-4_1_cts do-4_cts

$(CORE_OUT)/5_1_grt.odb: $(CORE_STAMP)/grt | $(CORE_OUT)/4_cts.odb
	$(CORE_ORFS) do-5_1_grt

$(CORE_OUT)/5_route.odb: $(CORE_STAMP)/route | $(CORE_OUT)/5_1_grt.odb
	$(CORE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(CORE_OUT)/6_final.odb: $(CORE_STAMP)/final | $(CORE_OUT)/5_route.odb
	$(CORE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(CORE_OUT)/6_final.gds: $(CORE_OUT)/6_final.odb
	$(CORE_ORFS) do-gds

# ============================================================================
# Partition ECO
# ============================================================================

# Setup, hold, slew and capacitance repaired on the routed database, with
# parasitics extracted from its wires, as flow variants of their own, which
# also fill to the kit's metal densities. The last round's final database
# and GDS are the partition's from then on.
#
# Seven rounds, each from the last one's final database, whose extracted
# wires include the nets that the last round added and could judge only
# without wire. The first reads the flow's routed partition and trims the
# port registers' clock arrivals (eco_edits.tcl); the second gives register
# clock pins over the slew limit a buffer of their own and routes one tie
# net again (eco_round2.tcl); the third delays the lane input registers'
# clock, which reached them 0.70 ns before the variable units that feed
# them, and gives a spare flop a tie of its own (eco_round3.tcl); the
# fourth buffers one 1 mm enable wire over its driver's capacitance limit
# (eco_round4.tcl); the fifth puts a protection diode beside every SRAM
# input, whose inner metal the router's antenna check does not count
# (eco_round5.tcl); the sixth repairs the slew at the SRAM inputs on the
# fifth's extracted wires to those diodes (eco_round6.tcl); the seventh
# gives the lane input registers still within 0.15 ns of missing setup a
# second clock delay, which the route's noise cannot take back
# (eco_round7.tcl). Each round gives new global routes only to the nets
# that it touched, and the detailed route follows the kept ones of the
# others. A second round that
# also held each output's earliest arrival near its latest (run 27) padded
# the outputs' shared last stages and missed setup at dq_data[8], and its
# route took setup inside from -0.25 to -0.39 ns; it is not part of the
# flow.
CORE_ROUND1    = $(CORE_WORK)/results/$(PLATFORM)/aradec_core/eco1
CORE_ROUND2    = $(CORE_WORK)/results/$(PLATFORM)/aradec_core/eco2
CORE_ROUND3    = $(CORE_WORK)/results/$(PLATFORM)/aradec_core/eco3
CORE_ROUND4    = $(CORE_WORK)/results/$(PLATFORM)/aradec_core/eco4
CORE_ROUND5    = $(CORE_WORK)/results/$(PLATFORM)/aradec_core/eco5
CORE_ROUND6    = $(CORE_WORK)/results/$(PLATFORM)/aradec_core/eco6
CORE_FINAL     = $(CORE_WORK)/results/$(PLATFORM)/aradec_core/eco
ECO_FILL_RULES = flow/lib/fill.json
CORE_ECO_FILL  = FILL_CONFIG=$(ROOT)/$(ECO_FILL_RULES) POST_DENSITY_FILL_TCL=$(ROOT)/flow/eco/fill_clear.tcl
CORE_ECO1      = $(CORE_ORFS) FLOW_VARIANT=eco1 ECO_EDITS_TCL=$(ROOT)/$(CORE_FLOW)/eco_edits.tcl $(CORE_ECO_FILL)
CORE_ECO2      = $(CORE_ORFS) FLOW_VARIANT=eco2 ECO_EDITS_TCL=$(ROOT)/$(CORE_FLOW)/eco_round2.tcl $(CORE_ECO_FILL)
CORE_ECO3      = $(CORE_ORFS) FLOW_VARIANT=eco3 ECO_EDITS_TCL=$(ROOT)/$(CORE_FLOW)/eco_round3.tcl $(CORE_ECO_FILL)
CORE_ECO4      = $(CORE_ORFS) FLOW_VARIANT=eco4 ECO_EDITS_TCL=$(ROOT)/$(CORE_FLOW)/eco_round4.tcl $(CORE_ECO_FILL)
CORE_ECO5      = $(CORE_ORFS) FLOW_VARIANT=eco5 ECO_EDITS_TCL=$(ROOT)/$(CORE_FLOW)/eco_round5.tcl $(CORE_ECO_FILL)
CORE_ECO6      = $(CORE_ORFS) FLOW_VARIANT=eco6 ECO_EDITS_TCL=$(ROOT)/$(CORE_FLOW)/eco_round6.tcl $(CORE_ECO_FILL)
CORE_ECO       = $(CORE_ORFS) FLOW_VARIANT=eco ECO_EDITS_TCL=$(ROOT)/$(CORE_FLOW)/eco_round7.tcl $(CORE_ECO_FILL)
ECO_REPAIR     = flow/eco/repair.tcl flow/eco/parasitics.tcl
ECO_ROUTE      = flow/eco/route.tcl flow/eco/parasitics.tcl
ECO_TOUCHED    = flow/eco/route_touched.tcl flow/eco/parasitics.tcl
CORE_FINAL_RUN = $(CORE_ECO) run RUN_SCRIPT

.PHONY: eco-core

eco-core: $(CORE_FINAL)/6_final.gds

$(CORE_STAMP)/eco1: $(CORE_STAMP)/final $(CORE_FLOW)/eco_edits.tcl $(ECO_REPAIR) FORCE
	$(write_stamp)
$(CORE_STAMP)/eco2: $(CORE_STAMP)/eco1_fill $(CORE_FLOW)/eco_round2.tcl $(ECO_REPAIR) FORCE
	$(write_stamp)
$(CORE_STAMP)/eco3: $(CORE_STAMP)/eco2_fill $(CORE_FLOW)/eco_round3.tcl $(ECO_REPAIR) FORCE
	$(write_stamp)
$(CORE_STAMP)/eco4: $(CORE_STAMP)/eco3_fill $(CORE_FLOW)/eco_round4.tcl $(ECO_REPAIR) FORCE
	$(write_stamp)
$(CORE_STAMP)/eco5: $(CORE_STAMP)/eco4_fill $(CORE_FLOW)/eco_round5.tcl $(ECO_REPAIR) FORCE
	$(write_stamp)
$(CORE_STAMP)/eco6: $(CORE_STAMP)/eco5_fill $(CORE_FLOW)/eco_round6.tcl $(ECO_REPAIR) FORCE
	$(write_stamp)
$(CORE_STAMP)/eco7: $(CORE_STAMP)/eco6_fill $(CORE_FLOW)/eco_round7.tcl $(ECO_REPAIR) FORCE
	$(write_stamp)

# One round of a level: its stamp, the database that it reads, its
# results, the flow command of its variant and its routing script with the
# one that it shares
define eco_stage
$(1)_route: $(1) $(5) flow/eco/parasitics.tcl FORCE
	$$(write_stamp)

$(3)/5_1_eco.odb: $(1) | $(2)
	mkdir -p $(3)
	cp $(2) $(3)/5_0_routed.odb
	cp $(basename $(2)).sdc $(3)/5_0_routed.sdc
	cp $(basename $(2)).sdc $(3)/5_1_grt.sdc
	$(4) run RUN_SCRIPT=$(ROOT)/flow/eco/repair.tcl RUN_LOG_NAME_STEM=5_0_eco ECO_IN=5_0_routed ECO_OUT=5_1_eco

$(3)/5_2_route.odb: $(1)_route | $(3)/5_1_eco.odb
	$(4) run RUN_SCRIPT=$(ROOT)/$(5) RUN_LOG_NAME_STEM=5_1_eco_route ECO_IN=5_1_eco ECO_OUT=5_2_route

$(1)_fill: $(1)_route $(ECO_FILL_RULES) flow/eco/fill_clear.tcl FORCE
	$$(write_stamp)

$(3)/6_final.odb: $(1)_fill | $(3)/5_2_route.odb
	$(4) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
endef

$(eval $(call eco_stage,$(CORE_STAMP)/eco1,$(CORE_OUT)/6_final.odb,$(CORE_ROUND1),$(CORE_ECO1),flow/eco/route.tcl))
$(eval $(call eco_stage,$(CORE_STAMP)/eco2,$(CORE_ROUND1)/6_final.odb,$(CORE_ROUND2),$(CORE_ECO2),flow/eco/route.tcl))
$(eval $(call eco_stage,$(CORE_STAMP)/eco3,$(CORE_ROUND2)/6_final.odb,$(CORE_ROUND3),$(CORE_ECO3),flow/eco/route.tcl))
$(eval $(call eco_stage,$(CORE_STAMP)/eco4,$(CORE_ROUND3)/6_final.odb,$(CORE_ROUND4),$(CORE_ECO4),flow/eco/route.tcl))
$(eval $(call eco_stage,$(CORE_STAMP)/eco5,$(CORE_ROUND4)/6_final.odb,$(CORE_ROUND5),$(CORE_ECO5),flow/eco/route.tcl))
$(eval $(call eco_stage,$(CORE_STAMP)/eco6,$(CORE_ROUND5)/6_final.odb,$(CORE_ROUND6),$(CORE_ECO6),flow/eco/route.tcl))
$(eval $(call eco_stage,$(CORE_STAMP)/eco7,$(CORE_ROUND6)/6_final.odb,$(CORE_FINAL),$(CORE_ECO),flow/eco/route.tcl))

$(CORE_FINAL)/6_final.gds: $(CORE_FINAL)/6_final.odb
	$(CORE_ECO) do-gds

CORE_RUN = $(CORE_ORFS) run RUN_SCRIPT

.PHONY: outline-core
outline-core: $(CORE_OUT)/2_floorplan.odb
	$(CORE_RUN)=$(ROOT)/$(CORE_FLOW)/outline.tcl RUN_LOG_NAME_STEM=outline

# ============================================================================
# Flow checks
# ============================================================================

CORE_MODES  = func bist shift capture
CORE_CHECKS = $(addprefix check-sdc-,$(CORE_MODES)) check-layout

# CI: the partition placed, then each mode's constraints read strictly, the
# placement legal and every supply pin connected, the checks side by side
.PHONY: ci-flow
CI_FLOW_CORES ?= 8
ci-flow:
	$(MAKE) place-core CORE_THREADS=$(CI_FLOW_CORES)
	$(MAKE) -j5 $(CORE_CHECKS)

check-sdc-%:
	$(CORE_RUN)=$(ROOT)/flow/check/constraints.tcl RUN_LOG_NAME_STEM=check_$* CHECK_MODE=$* CHECK_DB=3_place.odb

.PHONY: check-layout
check-layout:
	$(CORE_RUN)=$(ROOT)/flow/check/layout.tcl RUN_LOG_NAME_STEM=check_layout CHECK_DB=3_place.odb

# Floorplan and scan targets of the placed partition
.PHONY: check-floorplan
check-floorplan: $(CORE_OUT)/3_place.odb
	$(CORE_RUN)=$(ROOT)/flow/check/floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=3_place.odb

# The same check on a copy with E2 turned must fail, and on that macro
.PHONY: check-floorplan-fault
check-floorplan-fault: $(CORE_OUT)/3_place.odb
	$(CORE_RUN)=$(ROOT)/flow/check/damage.tcl RUN_LOG_NAME_STEM=damage
	! $(CORE_RUN)=$(ROOT)/flow/check/floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault \
	  CHECK_DB=3_place_damaged.odb
	grep -q "^FAIL  u_e2 is MX" $(CORE_WORK)/logs/$(PLATFORM)/aradec_core/base/check_floorplan_fault.log

# ============================================================================
# Tests
# ============================================================================

# ============================================================================
# Top level
# ============================================================================

-include flow/aradec_top/top.mk

-include checks.mk
-include flow/check/checks_layout.mk
-include flow/check/rdc.mk
-include flow/check/drc_deep.mk
-include formal/formal.mk
-include flow/handoff/handoff.mk
-include tb/netlist/netlist.mk
-include flow/eco_metal/eco_metal.mk
