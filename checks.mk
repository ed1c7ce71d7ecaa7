# ----------------------------------------------------------------------------
# checks.mk
# Test and check targets, included by the Makefile
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8
CHECK_OUT     = $(ROOT)/build/checks
GENERATED     = model/row_map.csv rtl/core/row_map_rom.sv tests/cases
TOP_SYNTH_NETLIST = $(ROOT)/build/aradec_top/results/$(PLATFORM)/aradec_top/base/1_2_yosys.v

.PHONY: ci model-check bench mutants early-core early-top

# ============================================================================
# Generated files match their generators
# ============================================================================

model-check:
	python3 model/row_map.py
	python3 model/make_cases.py
	python3 model/make_boundary_case.py
	git diff --exit-code --stat -- $(GENERATED)

# ============================================================================
# Sign-off groups that need only the sources
# ============================================================================

bench:
	signoff run signoff/aradec_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/top.bench
	signoff run signoff/aradec_core.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/core.bench

mutants:
	signoff run signoff/aradec_top.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/top.mutants
	signoff run signoff/aradec_core.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/core.mutants

# ============================================================================
# Constraints before routing
# ============================================================================

early-core: $(CORE_OUT)/3_place.odb
	signoff run signoff/aradec_core.toml --early $(CORE_OUT)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/core.early

# The top is synthesized against views of the placed partition, which is
# as far as CI takes it
early-top: $(CORE_OUT)/3_place.odb
	$(MAKE) --no-print-directory synth-top VIEWS_SOURCE=3_place
	signoff run signoff/aradec_top.toml --early $(TOP_SYNTH_NETLIST) -j $(SIGNOFF_JOBS) --out $(CHECK_OUT)/top.early

# ============================================================================
# Sign-off of every level
# ============================================================================

# The partition's run stays in build/signoff, where the top's run finds it
.PHONY: signoff signoff-core signoff-top

signoff-core: eco-core
	signoff run signoff/aradec_core.toml -j $(SIGNOFF_JOBS)

signoff-top: eco-top views-core
	signoff run signoff/aradec_top.toml -j $(SIGNOFF_JOBS)

SIGNOFF_TARGETS = signoff-core signoff-top signoff-eco check-eco-xor check-eco-xor-fault \
                  $(LAYOUT_CHECKS) $(LAYOUT_FAULTS) netlist-sims

# Every level rebuilt as needed and judged, then the project's own scripts.
# A failing target does not stop the others.
signoff:
	@passed=0; failed=0; \
	for target in $(SIGNOFF_TARGETS); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$target"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Layout pictures for the run records
# ============================================================================

# Written from the final databases (both levels' ECO stages) into runs/,
# where they are committed
.PHONY: images
images:
	$(CORE_FINAL_RUN)=$(ROOT)/flow/check/image.tcl RUN_LOG_NAME_STEM=image CHECK_DB=6_final.odb \
	  IMAGE_RESOLUTION=3.0 IMAGE_FILE=$(ROOT)/runs/aradec_core_routed.png
	$(TOP_RUN)=$(ROOT)/flow/check/image.tcl RUN_LOG_NAME_STEM=image CHECK_DB=6_final.odb \
	  IMAGE_RESOLUTION=5.0 IMAGE_FILE=$(ROOT)/runs/aradec_top_routed.png

# ============================================================================
# Everything that CI runs
# ============================================================================

# Three lanes side by side, each a sequence of targets with its own thread
# count: the sign-off groups that need only the sources, the mutants, and
# the placed partition with the checks that read it. Each target's output
# goes to its own log, printed after the lanes end. A failing target does
# not stop the others. Each target runs without the lanes' job slots, since
# the flow's stages are separate make goals that must run in order.
CI_OUT    = $(ROOT)/build/checks/ci
CI_SOURCE = model-check bench reset-sim reset-sim-fault proofs proofs-fault
CI_MUTANT = mutants
CI_LAYOUT = ci-flow check-floorplan check-floorplan-fault scan-sim-placed early-core early-top

define ci_lane
	@for target in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j1 $$target $(3) > $(CI_OUT)/$$target.log 2>&1; then status=passed; else status=FAILED; fi; \
	  echo "$$status $$target $$(( $$(date +%s) - start )) s" | tee $(CI_OUT)/$$target.status; \
	done
endef

.PHONY: ci ci-source ci-mutant ci-layout

ci-source:
	$(call ci_lane,source,$(CI_SOURCE),SIGNOFF_JOBS=4)
ci-mutant:
	$(call ci_lane,mutant,$(CI_MUTANT),SIGNOFF_JOBS=6)
ci-layout:
	$(call ci_lane,layout,$(CI_LAYOUT),SIGNOFF_JOBS=4 CI_FLOW_CORES=4)

ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j3 ci-source ci-mutant ci-layout; \
	  echo "lanes took $$(( $$(date +%s) - start )) s"
	@for target in $(CI_SOURCE) $(CI_MUTANT) $(CI_LAYOUT); do \
	  echo "=== $$target"; cat $(CI_OUT)/$$target.log; \
	done
	@echo "=== summary"; cat $(CI_OUT)/*.status
	@passed=$$(cat $(CI_OUT)/*.status | grep -c '^passed'); \
	  total=$$(echo $(CI_SOURCE) $(CI_MUTANT) $(CI_LAYOUT) | wc -w); \
	  echo "$$passed of $$total passed"; test $$passed -eq $$total
