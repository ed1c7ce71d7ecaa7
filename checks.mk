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
	python3 model/make_iterations.py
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

# The partition's run stays in build/signoff, where the top's run finds it.
# SIGNOFF_FLAGS = --release applies the release bars: every check runs and
# no item may be open.
.PHONY: signoff signoff-core signoff-top release-build release-lanes release-core release-top \
        release-top-signoff release-eco-signoff release-checks release-antenna-core release-antenna-top

SIGNOFF_FLAGS ?=

signoff-core: eco-core
	signoff run signoff/aradec_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: eco-top views-core
	signoff run signoff/aradec_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The release: every level rebuilt as needed, judged by signoff with the
# release bars, and every own check. The partition and its views are built
# first. The partition's sign-off then runs beside the top's build and the
# late change (7 jobs and 8 threads); the top's and the late change's
# sign-offs read the partition's verdict, so they follow it, side by side
# with the own checks (6 jobs, 4 jobs and 3 threads). The strict antenna
# reading of the partition's GDS and its fault case run beside the
# partition's sign-off (4 threads), those of the top's and the late
# change's GDS beside the top's sign-off (3 threads). Flat timing reads the
# parasitics of both levels' sign-offs, so it follows the top's. Each target's output
# goes to its own log in build/checks/release, and a failing target does
# not stop the others.
RELEASE_OUT    = $(ROOT)/build/checks/release
RELEASE_BUILD  = eco-core views-core
RELEASE_CORE   = signoff-core
RELEASE_TOP    = eco-top eco-metal
RELEASE_FLAT   = signoff-top check-flat-timing check-flat-timing-fault
RELEASE_CHECKS = model-check proofs proofs-fault check-rdc check-rdc-fault check-eco-xor check-eco-xor-fault \
                 $(filter-out check-flat-timing%,$(LAYOUT_CHECKS) $(LAYOUT_FAULTS)) \
                 netlist-sims handoff handoff-fault
RELEASE_ANTENNA_CORE = check-antenna-core check-antenna-fault
RELEASE_ANTENNA_TOP  = check-antenna-top check-antenna-eco
RELEASE_ALL    = $(RELEASE_BUILD) $(RELEASE_CORE) $(RELEASE_TOP) $(RELEASE_FLAT) signoff-eco $(RELEASE_CHECKS) \
                 $(RELEASE_ANTENNA_CORE) $(RELEASE_ANTENNA_TOP)

release-build:
	$(call run_lane,$(RELEASE_OUT),$(RELEASE_BUILD),)
release-core:
	$(call run_lane,$(RELEASE_OUT),$(RELEASE_CORE),SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release)
release-top:
	$(call run_lane,$(RELEASE_OUT),$(RELEASE_TOP),)
release-top-signoff:
	$(call run_lane,$(RELEASE_OUT),$(RELEASE_FLAT),SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release NUM_CORES=6)
release-eco-signoff:
	$(call run_lane,$(RELEASE_OUT),signoff-eco,SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release)
release-checks:
	$(call run_lane,$(RELEASE_OUT),$(RELEASE_CHECKS),NUM_CORES=3 SIGNOFF_JOBS=4)
release-antenna-core:
	$(call run_lane,$(RELEASE_OUT),$(RELEASE_ANTENNA_CORE),ANTENNA_THREADS=4)
release-antenna-top:
	$(call run_lane,$(RELEASE_OUT),$(RELEASE_ANTENNA_TOP),ANTENNA_THREADS=3)

signoff:
	@rm -rf $(RELEASE_OUT) && mkdir -p $(RELEASE_OUT)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory release-build; \
	  $(MAKE) --no-print-directory -j3 release-core release-top release-antenna-core; \
	  $(MAKE) --no-print-directory -j4 release-top-signoff release-eco-signoff release-checks release-antenna-top; \
	  echo "release took $$(( $$(date +%s) - start )) s"
	@echo "=== verdicts"; for target in signoff-core signoff-top signoff-eco; do \
	  echo "$$target: $$(grep -h '^SIGNOFF' $(RELEASE_OUT)/$$target.log | tail -n 1)"; done
	@echo "=== summary"; for target in $(RELEASE_ALL); do cat $(RELEASE_OUT)/$$target.status; done
	@passed=$$(cat $(RELEASE_OUT)/*.status | grep -c '^passed'); \
	  echo "$$passed of $(words $(RELEASE_ALL)) passed"; test $$passed -eq $(words $(RELEASE_ALL))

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
CI_SOURCE = model-check bench reset-sim reset-sim-fault proofs proofs-fault check-rdc check-rdc-fault
CI_MUTANT = mutants
CI_LAYOUT = ci-flow check-floorplan check-floorplan-fault scan-sim-placed early-core early-top

define run_lane
	@for target in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j1 $$target $(3) > $(1)/$$target.log 2>&1; then status=passed; else status=FAILED; fi; \
	  echo "$$status $$target $$(( $$(date +%s) - start )) s" | tee $(1)/$$target.status; \
	done
endef

.PHONY: ci ci-source ci-mutant ci-layout

ci-source:
	$(call run_lane,$(CI_OUT),$(CI_SOURCE),SIGNOFF_JOBS=4)
ci-mutant:
	$(call run_lane,$(CI_OUT),$(CI_MUTANT),SIGNOFF_JOBS=6)
ci-layout:
	$(call run_lane,$(CI_OUT),$(CI_LAYOUT),SIGNOFF_JOBS=4 CI_FLOW_CORES=4 TOP_THREADS=4)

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
