# ----------------------------------------------------------------------------
# drc_deep.mk
# The kit's DRC decks in deep mode on both levels
# ----------------------------------------------------------------------------

DRC_JOBS       ?= 2
DRC_HOURS      ?= 6
DRC_MEMORY     ?= 20
DRC_OUT         = $(ROOT)/build/checks/drc
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_DEEP        = $(KLAYOUT_PYTHON) $(ROOT)/flow/check/drc_deep.py --mp $(DRC_JOBS) --timeout $(DRC_HOURS) --memory $(DRC_MEMORY)
DRC_ABSTRACT    = $(KLAYOUT_PYTHON) $(ROOT)/flow/check/drc_abstract.py
TOP_ABSTRACT    = $(DRC_OUT)/top_abstract/aradec_top_abstract.gds

.PHONY: check-drc-top check-drc-top-main check-drc-top-extra check-drc-core check-drc-fault

# The extra deck over the whole merged top does not fit in memory, so the top
# is judged in two parts. The main tables and the density deck run on the
# merged GDS. The extra deck runs on a copy in which each partition is reduced
# to its outline, pins and TopMetal1 straps, because the partition's own run
# covers its interior.
check-drc-top: check-drc-top-main check-drc-top-extra

check-drc-top-main:
	$(DRC_DEEP) --part main --top aradec_top --out $(DRC_OUT)/top_main $(TOP_GDS)

check-drc-top-extra:
	$(DRC_ABSTRACT) --top aradec_top --block aradec_core --out $(TOP_ABSTRACT) $(TOP_GDS)
	$(DRC_DEEP) --part extra --top aradec_top --out $(DRC_OUT)/top_extra $(TOP_ABSTRACT)

check-drc-core:
	$(DRC_DEEP) --top aradec_core --out $(DRC_OUT)/core $(CORE_GDS)

# Metal1 0.10 um apart and Metal2 0.10 um wide must fail, the same shapes
# drawn legally must pass. Density is left out of the legal case, because
# a cell this small falls under every minimum global density. A Metal2
# square under the minimum area must fail the extra deck alone, and a run
# past its time or memory must fail. An abstract that lost a pin or a top
# wire, or kept an interior shape, must fail too.
check-drc-fault:
	$(KLAYOUT_PYTHON) $(ROOT)/flow/check/drc_cases.py $(DRC_OUT)/fault
	$(DRC_DEEP) --no-density --top drc_clean --out $(DRC_OUT)/fault/clean $(DRC_OUT)/fault/drc_clean.gds
	! $(DRC_DEEP) --top drc_fault --out $(DRC_OUT)/fault/fault $(DRC_OUT)/fault/drc_fault.gds > $(DRC_OUT)/fault/drc_fault.log
	cat $(DRC_OUT)/fault/drc_fault.log
	grep -q "^M1.b  *1 markers" $(DRC_OUT)/fault/drc_fault.log
	grep -q "^M2.a  *1 markers" $(DRC_OUT)/fault/drc_fault.log
	grep -q "^FAIL  drc deep: [0-9]* of [0-9]* rules broken" $(DRC_OUT)/fault/drc_fault.log
	! $(DRC_DEEP) --part extra --top drc_extra --out $(DRC_OUT)/fault/extra $(DRC_OUT)/fault/drc_extra.gds > $(DRC_OUT)/fault/drc_extra.log
	cat $(DRC_OUT)/fault/drc_extra.log
	grep -q "^M2.d  *1 markers" $(DRC_OUT)/fault/drc_extra.log
	! $(DRC_DEEP) --timeout 0.0003 --no-density --top drc_clean --out $(DRC_OUT)/fault/timeout \
	  $(DRC_OUT)/fault/drc_clean.gds > $(DRC_OUT)/fault/drc_timeout.log
	grep -q "^FAIL  stopped after the time-out" $(DRC_OUT)/fault/drc_timeout.log
	! $(DRC_DEEP) --memory 0.05 --no-density --top drc_clean --out $(DRC_OUT)/fault/memory \
	  $(DRC_OUT)/fault/drc_clean.gds > $(DRC_OUT)/fault/drc_memory.log
	grep -q "^FAIL  stopped at .* GB, over the limit" $(DRC_OUT)/fault/drc_memory.log
	$(DRC_ABSTRACT) --top case_top --block case_block --out $(DRC_OUT)/fault/abstract_derived.gds $(DRC_OUT)/fault/abstract_source.gds
	$(KLAYOUT_PYTHON) $(ROOT)/flow/check/drc_cases.py --damage $(DRC_OUT)/fault
	! $(DRC_ABSTRACT) --top case_top --block case_block --check $(DRC_OUT)/fault/abstract_damaged.gds \
	  $(DRC_OUT)/fault/abstract_source.gds > $(DRC_OUT)/fault/abstract_damaged.log
	cat $(DRC_OUT)/fault/abstract_damaged.log
	grep -q "^FAIL  pins 50/2: 2 in the source, 1 in the abstract" $(DRC_OUT)/fault/abstract_damaged.log
	grep -q "^FAIL  top 50/0: 2 shapes, 0 texts in the source, 1 shapes" $(DRC_OUT)/fault/abstract_damaged.log
	grep -q "^FAIL  1 shapes on 10/0 away from every pin" $(DRC_OUT)/fault/abstract_damaged.log

