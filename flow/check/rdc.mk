# ----------------------------------------------------------------------------
# rdc.mk
# Reset-domain crossings of the top's RTL
# ----------------------------------------------------------------------------

RDC_OUT    = $(ROOT)/build/checks/rdc
RDC_DESIGN = $(ROOT)/designs/aradec_top.json
RDC_LIST   = $(ROOT)/flow/check/rdc_crossings.toml
RDC_FAULT  = $(ROOT)/tests/cases/rdc_async_shadow.patch

.PHONY: check-rdc check-rdc-fault

# ============================================================================
# Netlist and check
# ============================================================================

# Netlist of the RTL tree in $(1), written to $(2), and the check's verdict
# in $(2)/status. Yosys runs in the tree's root, since the design's file
# list is relative to it.
define rdc_run
	rm -rf $(2) && mkdir -p $(2)
	python3 -c "import json, sys; print(*json.load(open(sys.argv[1]))['files'], sep='\n')" $(RDC_DESIGN) > $(2)/sources.f
	cd $(1) && RDC_SOURCES=$(2)/sources.f RDC_NETLIST=$(2)/netlist.json \
	  yosys -q -l $(2)/yosys.log -c $(ROOT)/flow/check/rdc.tcl > /dev/null 2>&1 \
	  || { grep -i -m 20 "error" $(2)/yosys.log; echo "RDC FAIL: Yosys ended with an error, see $(2)/yosys.log"; exit 1; }
	python3 $(ROOT)/flow/check/rdc.py $(2)/netlist.json $(RDC_LIST) --design $(RDC_DESIGN) > $(2)/rdc.log 2>&1; \
	  echo $$? > $(2)/status
	cat $(2)/rdc.log
endef

check-rdc:
	$(call rdc_run,$(ROOT),$(RDC_OUT)/present)
	@test "$$(cat $(RDC_OUT)/present/status)" -eq 0

# ============================================================================
# Fault case
# ============================================================================

# The CTRL shadow cleared asynchronously by the fabric reset. The check must
# end on uncovered crossings, exactly the 20 configuration register bits of
# the four cores, with every list entry still in use.
RDC_FAULT_TREE = $(RDC_OUT)/fault_tree

check-rdc-fault:
	rm -rf $(RDC_FAULT_TREE) && mkdir -p $(RDC_FAULT_TREE)
	cp -r $(ROOT)/rtl $(RDC_FAULT_TREE)/
	patch -s -F 0 -p1 -d $(RDC_FAULT_TREE) < $(RDC_FAULT)
	$(call rdc_run,$(RDC_FAULT_TREE),$(RDC_OUT)/fault)
	@status=$$(cat $(RDC_OUT)/fault/status); test "$$status" -eq 1 \
	  || { echo "FAIL: the check ended with code $$status, not on uncovered crossings"; exit 1; }
	@! grep -q "^UNUSED" $(RDC_OUT)/fault/rdc.log || { echo "FAIL: a list entry matched nothing"; exit 1; }
	@for core in 0 1 2 3; do \
	  for bit in 0 1 2 3; do echo "u_core$$core.u_sched.cfg_max_iter_pin[$$bit]"; done; \
	  echo "u_core$$core.u_sched.cfg_early_stop_pin"; \
	done | sort > $(RDC_OUT)/fault/expected.txt
	@grep "^UNCOVERED" $(RDC_OUT)/fault/rdc.log | awk '{ print $$3 }' | sort > $(RDC_OUT)/fault/uncovered.txt
	@diff $(RDC_OUT)/fault/expected.txt $(RDC_OUT)/fault/uncovered.txt \
	  || { echo "FAIL: the uncovered destinations differ from the cores' configuration registers (< expected, > found)"; exit 1; }
	@echo "RDC FAULT PASS: the check fails on the 20 configuration register bits of the four cores"
