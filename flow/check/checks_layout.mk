# ----------------------------------------------------------------------------
# checks_layout.mk
# Layout checks of both levels and flat timing
# ----------------------------------------------------------------------------

CORE_LAYOUT_DB ?= 6_final.odb
TOP_LAYOUT_DB  ?= 6_final.odb
CORE_LAYOUT_SDC = $(basename $(CORE_LAYOUT_DB)).sdc
TOP_LAYOUT_SDC  = $(basename $(TOP_LAYOUT_DB)).sdc
CORE_DAMAGED    = $(basename $(CORE_LAYOUT_DB))_layout_damaged.odb
TOP_DAMAGED     = $(basename $(TOP_LAYOUT_DB))_layout_damaged.odb
CORE_GDS       ?= $(CORE_FINAL)/6_final.gds
TOP_GDS        ?= $(TOP_FINAL)/6_final.gds

LAYOUT_OUT      = $(ROOT)/build/checks/layout
LAYOUT_CORNERS  = slow fast
CORE_LOGS       = $(CORE_WORK)/logs/$(PLATFORM)/aradec_core/eco
TOP_LOGS        = $(TOP_WORK)/logs/$(PLATFORM)/aradec_top/eco
TOP_RUN         = $(TOP_ECO) run RUN_SCRIPT
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

LAYOUT_CHECKS = check-decap check-spares check-clock-tree check-tm2 check-flat-timing
LAYOUT_FAULTS = $(addsuffix -fault,$(LAYOUT_CHECKS))

.PHONY: layout-checks $(LAYOUT_CHECKS) $(LAYOUT_FAULTS) damage-layout \
        check-decap-core check-decap-top check-spares-core check-spares-top \
        check-clock-tree-core check-clock-tree-top check-tm2-core check-tm2-top

# Every check and its fault test, both levels each, whatever the others give
layout-checks:
	@passed=0; failed=0; \
	for target in $(LAYOUT_CHECKS) $(LAYOUT_FAULTS); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory -k $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$target"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Copies of both final databases with decaps removed, one spare group
# short of its mux and another with an open input, the outline or the
# partition channel widened, and at the top a sixth VDD tap
damage-layout:
	$(CORE_FINAL_RUN)=$(ROOT)/flow/check/damage_layout.tcl RUN_LOG_NAME_STEM=damage_layout CHECK_DB=$(CORE_LAYOUT_DB)
	$(TOP_RUN)=$(ROOT)/flow/check/damage_layout.tcl RUN_LOG_NAME_STEM=damage_layout CHECK_DB=$(TOP_LAYOUT_DB)

# ============================================================================
# Decap share
# ============================================================================

check-decap: check-decap-core check-decap-top

check-decap-core:
	$(CORE_FINAL_RUN)=$(ROOT)/flow/check/decap.tcl RUN_LOG_NAME_STEM=check_decap CHECK_DB=$(CORE_LAYOUT_DB)

check-decap-top:
	$(TOP_RUN)=$(ROOT)/flow/check/decap.tcl RUN_LOG_NAME_STEM=check_decap CHECK_DB=$(TOP_LAYOUT_DB)

check-decap-fault: damage-layout
	! $(CORE_FINAL_RUN)=$(ROOT)/flow/check/decap.tcl RUN_LOG_NAME_STEM=check_decap_fault CHECK_DB=$(CORE_DAMAGED)
	grep -q "^FAIL  decap share 0.00%" $(CORE_LOGS)/check_decap_fault.log
	! $(TOP_RUN)=$(ROOT)/flow/check/decap.tcl RUN_LOG_NAME_STEM=check_decap_fault CHECK_DB=$(TOP_DAMAGED)
	grep -q "^FAIL  decap share 0.00%" $(TOP_LOGS)/check_decap_fault.log

# ============================================================================
# Spare groups
# ============================================================================

check-spares: check-spares-core check-spares-top

check-spares-core:
	$(CORE_FINAL_RUN)=$(ROOT)/flow/check/spares.tcl RUN_LOG_NAME_STEM=check_spares CHECK_DB=$(CORE_LAYOUT_DB)

check-spares-top:
	$(TOP_RUN)=$(ROOT)/flow/check/spares.tcl RUN_LOG_NAME_STEM=check_spares CHECK_DB=$(TOP_LAYOUT_DB)

check-spares-fault: damage-layout
	! $(CORE_FINAL_RUN)=$(ROOT)/flow/check/spares.tcl RUN_LOG_NAME_STEM=check_spares_fault CHECK_DB=$(CORE_DAMAGED)
	grep -q "^FAIL  spare_0 incomplete: 0 mux2 of 1" $(CORE_LOGS)/check_spares_fault.log
	grep -q "^FAIL  spare_1 incomplete: .*/A is not tied" $(CORE_LOGS)/check_spares_fault.log
	! $(TOP_RUN)=$(ROOT)/flow/check/spares.tcl RUN_LOG_NAME_STEM=check_spares_fault CHECK_DB=$(TOP_DAMAGED)
	grep -q "^FAIL  spare_0 incomplete: 0 mux2 of 1" $(TOP_LOGS)/check_spares_fault.log
	grep -q "^FAIL  spare_1 incomplete: .*/A is not tied" $(TOP_LOGS)/check_spares_fault.log

# ============================================================================
# Outline, utilization and clock tree
# ============================================================================

check-clock-tree: check-clock-tree-core check-clock-tree-top

check-clock-tree-core:
	status=0; $(foreach corner,$(LAYOUT_CORNERS),$(CORE_FINAL_RUN)=$(ROOT)/flow/check/clock_tree.tcl \
	  RUN_LOG_NAME_STEM=check_clock_tree_$(corner) CHECK_DB=$(CORE_LAYOUT_DB) CHECK_CORNER=$(corner) || status=1;) \
	  exit $$status

check-clock-tree-top:
	status=0; $(foreach corner,$(LAYOUT_CORNERS),$(TOP_RUN)=$(ROOT)/flow/check/clock_tree.tcl \
	  RUN_LOG_NAME_STEM=check_clock_tree_$(corner) CHECK_DB=$(TOP_LAYOUT_DB) CHECK_CORNER=$(corner) || status=1;) \
	  exit $$status

check-clock-tree-fault: damage-layout
	! $(CORE_FINAL_RUN)=$(ROOT)/flow/check/clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_fault \
	  CHECK_DB=$(CORE_DAMAGED) CHECK_SDC=$(CORE_LAYOUT_SDC) CHECK_CORNER=slow
	grep -q "^FAIL  aspect ratio 1.6" $(CORE_LOGS)/check_clock_tree_fault.log
	! $(TOP_RUN)=$(ROOT)/flow/check/clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_fault \
	  CHECK_DB=$(TOP_DAMAGED) CHECK_SDC=$(TOP_LAYOUT_SDC) CHECK_CORNER=slow
	grep -q "^FAIL  vertical partition channel" $(TOP_LOGS)/check_clock_tree_fault.log
	grep -q "^FAIL  VDD has 6 TopMetal2 taps in 5 bar segments" $(TOP_LOGS)/check_clock_tree_fault.log

# ============================================================================
# TopMetal2 spacing
# ============================================================================

check-tm2: check-tm2-core check-tm2-top

# The partition holds TopMetal2 fill only, and the top's GDS the partition's
# fill under its own lines
check-tm2-core:
	$(KLAYOUT_PYTHON) $(ROOT)/flow/check/tm2_spacing.py --no-lines $(CORE_GDS)

check-tm2-top:
	$(KLAYOUT_PYTHON) $(ROOT)/flow/check/tm2_spacing.py $(TOP_GDS)

# Two 10 um lines 4 um apart over 100 um, fill too near a line or partly
# over one, fill too near other fill, and lines in the partition must fail,
# near misses must pass
check-tm2-fault:
	$(KLAYOUT_PYTHON) $(ROOT)/flow/check/tm2_cases.py $(LAYOUT_OUT)/tm2
	$(KLAYOUT_PYTHON) $(ROOT)/flow/check/tm2_spacing.py $(LAYOUT_OUT)/tm2/tm2_clear.gds
	! $(KLAYOUT_PYTHON) $(ROOT)/flow/check/tm2_spacing.py $(LAYOUT_OUT)/tm2/tm2_close.gds > $(LAYOUT_OUT)/tm2/tm2_close.log
	cat $(LAYOUT_OUT)/tm2/tm2_close.log
	grep -q "^FAIL  TopMetal2 spacing: 2 places" $(LAYOUT_OUT)/tm2/tm2_close.log
	grep -q "^FAIL  TopMetal2 fill: 1 shapes partly under a line" $(LAYOUT_OUT)/tm2/tm2_close.log
	grep -q "^FAIL  TopMetal2 fill: 1 shapes under 5 um from a line wider" $(LAYOUT_OUT)/tm2/tm2_close.log
	grep -q "^FAIL  TopMetal2 fill: 1 shapes under 3 um from a line" $(LAYOUT_OUT)/tm2/tm2_close.log
	grep -q "^FAIL  TopMetal2 fill: 2 shapes under 3 um from other fill" $(LAYOUT_OUT)/tm2/tm2_close.log
	! $(KLAYOUT_PYTHON) $(ROOT)/flow/check/tm2_spacing.py --no-lines $(LAYOUT_OUT)/tm2/tm2_clear.gds > $(LAYOUT_OUT)/tm2/tm2_lines.log
	grep -q "^FAIL  TopMetal2 spacing: 9 drawn TopMetal2 polygons in a level that may hold fill only" $(LAYOUT_OUT)/tm2/tm2_lines.log

# ============================================================================
# Flat timing
# ============================================================================

# The netlists and parasitics that the sign-off run of each level leaves.
# CORNER in a SPEF path stands for the corner's name.
FLAT_MODES        = func shift capture bist
FLAT_CORE_SIGNOFF ?= $(ROOT)/build/signoff/aradec_core
FLAT_TOP_SIGNOFF  ?= $(ROOT)/build/signoff/aradec_top
FLAT_CORE_NETLIST ?= $(FLAT_CORE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
# Sign-off names its parasitics after the corner's Liberty
SPEF_CORNER_slow   = slow_1p08V_125C
SPEF_CORNER_fast   = fast_1p32V_m40C
FLAT_CORE_SPEF    ?= $(FLAT_CORE_SIGNOFF)/parasitics/CORNER.spef
FLAT_TOP_SPEF     ?= $(FLAT_TOP_SIGNOFF)/parasitics/CORNER.spef
FLAT_PARASITICS   ?= spef
FLAT_OUT           = $(LAYOUT_OUT)/flat

STDCELL_LIBERTY   = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
SRAM_LIBERTY      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_LIBERTY_slow = $(STDCELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach size,512x32 256x32,$(SRAM_LIBERTY)/RM_IHPSG13_2P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
FLAT_LIBERTY_fast = $(STDCELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach size,512x32 256x32,$(SRAM_LIBERTY)/RM_IHPSG13_2P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)

# One sta session for a mode and a corner, with a log of its own
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" \
  FLAT_SDC=$(ROOT)/constraints/aradec_top_$(1).sdc \
  FLAT_CORE_NETLIST=$(FLAT_CORE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_CORE_SPEF=$(subst CORNER,$(SPEF_CORNER_$(2)),$(FLAT_CORE_SPEF)) \
  FLAT_TOP_SPEF=$(subst CORNER,$(SPEF_CORNER_$(2)),$(FLAT_TOP_SPEF)) \
  FLAT_PARASITICS=$(FLAT_PARASITICS) $(3) \
  sta -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/check/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2)$(4).log 2>&1
endef

FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).log))

check-flat-timing:
	mkdir -p $(FLAT_OUT)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(LAYOUT_CORNERS),\
	  $(call flat_session,$(mode),$(corner)) ; tail -n 1 $(FLAT_OUT)/$(mode)_$(corner).log ;)) true
	@grep -h -m1 "^Mode " $(FLAT_LOGS) | head -n 1
	@grep -h -E "^($(subst $() ,|,$(FLAT_MODES))) " $(FLAT_LOGS) || true
	@missing=0; for log in $(FLAT_LOGS); do grep -q "^PASS  flat timing" $$log || missing=$$((missing + 1)); done; \
	if [ $$missing -ne 0 ]; then echo "FAIL  flat timing: $$missing of $(words $(FLAT_LOGS)) sessions"; exit 1; fi; \
	echo "PASS  flat timing: $(words $(FLAT_LOGS)) sessions"

# The functional mode at the slow corner, held to 100 ns of slack, must fail
check-flat-timing-fault:
	mkdir -p $(FLAT_OUT)
	! $(call flat_session,func,slow,FLAT_MIN_SLACK=100,_fault)
	tail -n 1 $(FLAT_OUT)/func_slow_fault.log
	grep -q "^FAIL  flat timing func slow: .* below 100.000 ns" $(FLAT_OUT)/func_slow_fault.log

# ============================================================================
# Antenna ratio, strict reading
# ============================================================================

# The sign-off command's antenna group reads the router's check, which
# counts an SRAM input as its gate area alone, and its DRC group does not
# run the kit's antenna deck. These checks run that deck on the final GDS
# of each level, in a copy edited at run time so that a protection diode
# counts only where the metal up to the layer in question joins it (the
# deck as the kit ships it credits a diode that only a higher metal
# joins), and fail on any marker, the kit's ratio of 200. About 20 minutes
# at 4 threads for the partition and 25 for the top, whose GDS holds the
# four partitions. The fault case removes the diodes beside the SRAM inputs
# from a copy of the partition's GDS, and must fail. check-antenna-strict
# runs one GDS (ANTENNA_GDS, ANTENNA_CELL) by hand.
ANTENNA_OUT     = $(ROOT)/build/checks/antenna
ANTENNA_DECKS   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS    ?= $(CORE_GDS)
ANTENNA_CELL   ?= aradec_core
ANTENNA_LIMIT   = 200
ANTENNA_THREADS ?= 4

.PHONY: check-antenna-strict check-antenna-core check-antenna-top check-antenna-eco check-antenna-fault

# The deck, edited; each edit must have taken exactly once
$(ANTENNA_OUT)/strict.drc: FORCE
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $@.tmp
	test $$(grep -c "put('has_diode', 0)" $@.tmp) -eq 1
	test $$(grep -c '"d" => diode, var =>' $@.tmp) -eq 1
	test $$(grep -c "area(d) > 0.16 ? 0 : area(" $@.tmp) -eq 1
	mv $@.tmp $@

# One run of the deck: name, GDS, top cell
define antenna_strict
	test -f $(2)
	rm -f $(ANTENNA_OUT)/$(1).lyrdb
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(2) -rd topcell=$(3) \
	  -rd threads=$(ANTENNA_THREADS) -rd report=$(ANTENNA_OUT)/$(1).lyrdb \
	  > $(ANTENNA_OUT)/$(1).log 2>&1
	status=0; $(KLAYOUT_PYTHON) $(ROOT)/flow/check/antenna_strict.py $(ANTENNA_OUT)/$(1).lyrdb $(ANTENNA_LIMIT) \
	  > $(ANTENNA_OUT)/$(1).result || status=$$?; cat $(ANTENNA_OUT)/$(1).result; exit $$status
endef

check-antenna-strict: $(ANTENNA_OUT)/strict.drc
	$(call antenna_strict,$(ANTENNA_CELL),$(ANTENNA_GDS),$(ANTENNA_CELL))

check-antenna-core: $(ANTENNA_OUT)/strict.drc
	$(call antenna_strict,core,$(CORE_GDS),aradec_core)

check-antenna-top: $(ANTENNA_OUT)/strict.drc
	$(call antenna_strict,top,$(TOP_GDS),aradec_top)

check-antenna-eco: $(ANTENNA_OUT)/strict.drc
	$(call antenna_strict,eco,$(METAL_OUT)/6_final.gds,aradec_top)

# The damaged copy must give markers (exit 1); a missing or unread report
# (exit 2) fails the fault case too
check-antenna-fault: $(ANTENNA_OUT)/strict.drc
	$(KLAYOUT_PYTHON) $(ROOT)/flow/check/antenna_damage.py $(CORE_FINAL)/6_final.def $(CORE_GDS) aradec_core \
	  $(ANTENNA_OUT)/core_damaged.gds
	status=0; $(MAKE) --no-print-directory ANTENNA_GDS=$(ANTENNA_OUT)/core_damaged.gds ANTENNA_CELL=aradec_core \
	  check-antenna-strict-damaged || status=$$?; \
	  grep -q "^FAIL  strict antenna: .* markers on" $(ANTENNA_OUT)/core_damaged.result && echo "fault case failed as it must"

.PHONY: check-antenna-strict-damaged
check-antenna-strict-damaged: $(ANTENNA_OUT)/strict.drc
	$(call antenna_strict,core_damaged,$(ANTENNA_GDS),$(ANTENNA_CELL))
