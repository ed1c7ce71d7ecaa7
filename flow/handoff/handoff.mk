# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels from their final databases
# ----------------------------------------------------------------------------

HANDOFF_OUT     = $(ROOT)/build/handoff
HANDOFF_LOGS    = $(HANDOFF_OUT)/logs
HANDOFF_CORE    = $(HANDOFF_OUT)/aradec_core
HANDOFF_TOP     = $(HANDOFF_OUT)/aradec_top
HANDOFF_FAULT   = $(HANDOFF_OUT)/fault
HANDOFF_THREADS = 2
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift capture bist
HANDOFF_SCRIPTS = $(ROOT)/flow/handoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-core handoff-top handoff-fault

# The final databases are taken as they stand and never rebuilt from here,
# so that a hand-off names the runs it comes from
handoff: handoff-core handoff-top

# ============================================================================
# Kit views
# ============================================================================

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/$(PLATFORM)
HANDOFF_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_SRAMS    = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_RULES    = $(HANDOFF_PLATFORM)/rcx_patterns.rules

HANDOFF_KIT_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef

# The kit's two-port SRAM views have their fast corner at -55 C, the
# standard cells at -40 C
HANDOFF_CELLS_slow = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELLS_typ  = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELLS_fast = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_slow  = $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
HANDOFF_SRAM_typ   = $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
HANDOFF_SRAM_fast  = $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Views that each level is read with: the partition with the kit's SRAMs,
# the top with the partition's own hand-off
HANDOFF_LEFS_aradec_core = $(HANDOFF_KIT_LEFS) $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lef/$(macro).lef)
HANDOFF_LEFS_aradec_top  = $(HANDOFF_KIT_LEFS) $(HANDOFF_CORE)/aradec_core.lef

HANDOFF_LIBERTY_aradec_core_slow = $(HANDOFF_CELLS_slow) $(HANDOFF_SRAM_slow)
HANDOFF_LIBERTY_aradec_core_typ  = $(HANDOFF_CELLS_typ)  $(HANDOFF_SRAM_typ)
HANDOFF_LIBERTY_aradec_core_fast = $(HANDOFF_CELLS_fast) $(HANDOFF_SRAM_fast)
HANDOFF_LIBERTY_aradec_top_slow  = $(HANDOFF_CELLS_slow) $(HANDOFF_CORE)/aradec_core_slow.lib
HANDOFF_LIBERTY_aradec_top_typ   = $(HANDOFF_CELLS_typ)  $(HANDOFF_CORE)/aradec_core_typ.lib
HANDOFF_LIBERTY_aradec_top_fast  = $(HANDOFF_CELLS_fast) $(HANDOFF_CORE)/aradec_core_fast.lib

HANDOFF_CHILDREN_aradec_core = $(HANDOFF_SRAMS)
HANDOFF_CHILDREN_aradec_top  = aradec_core
HANDOFF_SAME_aradec_top      = aradec_core=$(HANDOFF_CORE)/aradec_core.gds

# ============================================================================
# Read-back sessions
# ============================================================================

# A session that stops without a verdict of its own gets one in its log.
# Arguments: command, log.
define handoff_session
$(1) > $(2) 2>&1 || { status=$$?; grep -q "^FAIL" $(2) || \
  echo "FAIL  hand-off: $(notdir $(2)) stopped with status $$status" >> $(2); }; \
grep -h "^PASS\|^FAIL" $(2);
endef

# Arguments: level, its folder, log folder, corner or "physical"
define handoff_views
$(call handoff_session,HANDOFF_DESIGN=$(1) HANDOFF_DIR=$(2) HANDOFF_CORNER=$(4) \
  HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(1)_$(4))" \
  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/read_views.tcl,$(3)/views_$(4).log)
endef

# Arguments: level, its folder, log folder, mode, corner
define handoff_timing
$(call handoff_session,HANDOFF_DESIGN=$(1) HANDOFF_DIR=$(2) HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) \
  HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(1)_$(5))" HANDOFF_MACROS="$(HANDOFF_CHILDREN_$(1))" \
  sta -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/read_timing.tcl,$(3)/timing_$(4)_$(5).log)
endef

# Arguments: level, its folder, log folder
handoff_gds_options = $(addprefix --child ,$(HANDOFF_CHILDREN_$(1))) $(addprefix --same-as ,$(HANDOFF_SAME_$(1)))
define handoff_gds
$(call handoff_session,$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/read_gds.py $(2)/$(1).gds --top $(1) \
  --lef $(2)/$(1).lef $(call handoff_gds_options,$(1)),$(3)/gds.log)
endef

# Every view of a level read back, then one verdict over all sessions.
# Arguments: level, its folder, log folder.
define handoff_read
	@echo "=== read-back of $(1)"
	@$(foreach corner,physical $(HANDOFF_CORNERS),$(call handoff_views,$(1),$(2),$(3),$(corner))) true
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_timing,$(1),$(2),$(3),$(mode),$(corner)))) true
	@$(call handoff_gds,$(1),$(2),$(3)) true
	@sessions=$$(ls $(3)/*.log | wc -l); passed=0; \
	for log in $(3)/*.log; do \
	  if grep -q "^PASS" $$log && ! grep -q "^FAIL" $$log; then passed=$$((passed + 1)); fi; \
	done; \
	if [ $$passed -ne $$sessions ] || [ $$sessions -ne $(words physical $(HANDOFF_CORNERS) gds \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS))) ]; then \
	  echo "FAIL  hand-off $(1): $$passed of $$sessions read-back sessions passed"; exit 1; \
	fi; \
	echo "PASS  hand-off $(1): $$sessions read-back sessions"
endef

# Arguments: level, database, views copied from elsewhere (file=source)
define handoff_manifest
	HANDOFF_DESIGN=$(1) HANDOFF_DIR=$(HANDOFF_OUT)/$(1) HANDOFF_LOGS=$(HANDOFF_LOGS)/$(1) \
	  HANDOFF_DB=$(2) HANDOFF_COPIES="$(3)" HANDOFF_RULES=$(HANDOFF_RULES) \
	  tclsh $(HANDOFF_SCRIPTS)/manifest.tcl
endef

# ============================================================================
# Partition
# ============================================================================

# The abstract and the Liberty views are those the top was built on. They
# must come from the same database as the GDS.
HANDOFF_CORE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(ROOT)/$(CORE_FLOW)/config.mk WORK_HOME=$(CORE_WORK) FLOW_VARIANT=eco \
                    NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_LOGS)/aradec_core/flow
HANDOFF_CORE_COPIES = aradec_core.gds=$(CORE_FINAL)/6_final.gds aradec_core.lef=$(VIEWS_WORK)/aradec_core.lef \
                      $(foreach corner,$(HANDOFF_CORNERS),aradec_core_$(corner).lib=$(VIEWS_WORK)/aradec_core_$(corner).lib) \
                      $(foreach file,$(wildcard constraints/aradec_core_*.sdc),sdc/$(notdir $(file))=$(ROOT)/$(file))

handoff-core:
	rm -rf $(HANDOFF_CORE) $(HANDOFF_LOGS)/aradec_core
	mkdir -p $(HANDOFF_CORE)/sdc $(HANDOFF_LOGS)/aradec_core/flow
	@test "$$(sha1sum < $(VIEWS_OUT)/6_final.odb)" = "$$(sha1sum < $(CORE_FINAL)/6_final.odb)" || \
	  { echo "FAIL  hand-off aradec_core: the views in $(VIEWS_WORK) are not from $(CORE_FINAL)/6_final.odb"; exit 1; }
	$(foreach copy,$(HANDOFF_CORE_COPIES),cp $(word 2,$(subst =, ,$(copy))) $(HANDOFF_CORE)/$(word 1,$(subst =, ,$(copy))) &&) true
	$(HANDOFF_CORE_ORFS) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/export.tcl RUN_LOG_NAME_STEM=export \
	  HANDOFF_DB=6_final HANDOFF_DIR=$(HANDOFF_CORE) HANDOFF_ABSTRACT=0
	$(call handoff_read,aradec_core,$(HANDOFF_CORE),$(HANDOFF_LOGS)/aradec_core)
	$(call handoff_manifest,aradec_core,$(CORE_FINAL)/6_final.odb,$(HANDOFF_CORE_COPIES))

# ============================================================================
# Top
# ============================================================================

# The top is loaded with the partition's hand-off views, so that its own
# Liberty rests on exactly the views that go with it. The top's final
# database is the late change's (the metal-only ECO on the top's own ECO);
# HANDOFF_TOP_VARIANT=eco hands off the top before the change.
HANDOFF_TOP_VARIANT ?= $(METAL_VARIANT)
HANDOFF_TOP_FINAL    = $(TOP_WORK)/results/$(PLATFORM)/aradec_top/$(HANDOFF_TOP_VARIANT)
HANDOFF_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(ROOT)/$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) CORE_VIEWS=$(HANDOFF_CORE) \
                   NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_LOGS)/aradec_top/flow
HANDOFF_TOP_COPIES = aradec_top.gds=$(HANDOFF_TOP_FINAL)/6_final.gds \
                     $(foreach file,$(wildcard constraints/aradec_top_*.sdc),sdc/$(notdir $(file))=$(ROOT)/$(file))

handoff-top: handoff-core
	rm -rf $(HANDOFF_TOP) $(HANDOFF_LOGS)/aradec_top
	mkdir -p $(HANDOFF_TOP)/sdc $(HANDOFF_LOGS)/aradec_top/flow
	$(foreach copy,$(HANDOFF_TOP_COPIES),cp $(word 2,$(subst =, ,$(copy))) $(HANDOFF_TOP)/$(word 1,$(subst =, ,$(copy))) &&) true
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/export.tcl RUN_LOG_NAME_STEM=export \
	  HANDOFF_DB=6_final HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_ABSTRACT=1
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_ORFS) CORNERS=$(corner) \
	  run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/timing_model.tcl RUN_LOG_NAME_STEM=timing_model_$(corner) \
	  HANDOFF_DB=6_final HANDOFF_DIR=$(HANDOFF_TOP) &&) true
	$(call handoff_read,aradec_top,$(HANDOFF_TOP),$(HANDOFF_LOGS)/aradec_top)
	$(call handoff_manifest,aradec_top,$(HANDOFF_TOP_FINAL)/6_final.odb,$(HANDOFF_TOP_COPIES))

# ============================================================================
# Fault
# ============================================================================

# Copies of the top's hand-off, each with one view damaged: a loaded net
# gone from the slow SPEF, a signal pin gone from the LEF, the GDS cut
# short. Each read-back must fail, and on that view.
HANDOFF_DAMAGES = spef lef gds

handoff-fault:
	test -f $(HANDOFF_TOP)/manifest.txt || $(MAKE) --no-print-directory handoff
	rm -rf $(HANDOFF_FAULT)
	$(foreach damage,$(HANDOFF_DAMAGES),mkdir -p $(HANDOFF_FAULT)/logs_$(damage) && \
	  cp -al $(HANDOFF_TOP) $(HANDOFF_FAULT)/$(damage) && \
	  tclsh $(HANDOFF_SCRIPTS)/damage.tcl $(damage) $(HANDOFF_FAULT)/$(damage) aradec_top &&) true
	@$(call handoff_timing,aradec_top,$(HANDOFF_FAULT)/spef,$(HANDOFF_FAULT)/logs_spef,func,slow) true
	@$(call handoff_views,aradec_top,$(HANDOFF_FAULT)/lef,$(HANDOFF_FAULT)/logs_lef,slow) true
	@$(call handoff_gds,aradec_top,$(HANDOFF_FAULT)/gds,$(HANDOFF_FAULT)/logs_gds) true
	grep -q "^FAIL  hand-off aradec_top func slow: SPEF aradec_top_slow.spef: loaded nets without parasitics 1 " \
	  $(HANDOFF_FAULT)/logs_spef/timing_func_slow.log
	grep -q "^FAIL  hand-off aradec_top slow: pins of the LEF and the Liberty differ" \
	  $(HANDOFF_FAULT)/logs_lef/views_slow.log
	grep -q "^FAIL  hand-off aradec_top gds: .* cannot be read" $(HANDOFF_FAULT)/logs_gds/gds.log
	@echo "PASS  hand-off fault: $(words $(HANDOFF_DAMAGES)) damaged views, each read-back failed on its view"
