# ----------------------------------------------------------------------------
# drc_deep.mk
# The kit's DRC decks in deep mode on both levels
# ----------------------------------------------------------------------------

DRC_JOBS       ?= 2
DRC_HOURS      ?= 4
DRC_OUT         = $(ROOT)/build/checks/drc
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_DEEP        = $(KLAYOUT_PYTHON) $(ROOT)/flow/check/drc_deep.py --mp $(DRC_JOBS) --timeout $(DRC_HOURS)

.PHONY: check-drc-top check-drc-core check-drc-fault

check-drc-top:
	$(DRC_DEEP) --top aradec_top --out $(DRC_OUT)/top $(TOP_GDS)

check-drc-core:
	$(DRC_DEEP) --top aradec_core --out $(DRC_OUT)/core $(CORE_GDS)

# Metal1 0.10 um apart and Metal2 0.10 um wide must fail, the same shapes
# drawn legally must pass. Density is left out of the legal case, because
# a cell this small falls under every minimum global density.
check-drc-fault:
	$(KLAYOUT_PYTHON) $(ROOT)/flow/check/drc_cases.py $(DRC_OUT)/fault
	$(DRC_DEEP) --no-density --top drc_clean --out $(DRC_OUT)/fault/clean $(DRC_OUT)/fault/drc_clean.gds
	! $(DRC_DEEP) --top drc_fault --out $(DRC_OUT)/fault/fault $(DRC_OUT)/fault/drc_fault.gds > $(DRC_OUT)/fault/drc_fault.log
	cat $(DRC_OUT)/fault/drc_fault.log
	grep -q "^M1.b  *1 markers" $(DRC_OUT)/fault/drc_fault.log
	grep -q "^M2.a  *1 markers" $(DRC_OUT)/fault/drc_fault.log
	grep -q "^FAIL  drc deep: [0-9]* of [0-9]* rules broken" $(DRC_OUT)/fault/drc_fault.log
