# ----------------------------------------------------------------------------
# formal.mk
# Proofs that mutated units change no port
# ----------------------------------------------------------------------------

# sby runs from the project root, and the .sby files name the mutated
# copies under build/formal
FORMAL_WORK = $(ROOT)/build/formal
PROOFS      = sched_write_group load_shift

.PHONY: proofs proofs-fault formal-mutants

# ============================================================================
# Mutated copies
# ============================================================================

# Each copy is the real unit with one change, renamed, made from a patch
formal-mutants:
	mkdir -p $(FORMAL_WORK)
	patch -s -F 0 -o $(FORMAL_WORK)/layer_sched_mutant.sv rtl/core/layer_sched.sv formal/sched_write_group.patch
	patch -s -F 0 -o $(FORMAL_WORK)/llr_load_mutant.sv rtl/core/llr_load.sv formal/load_shift.patch

# ============================================================================
# Proofs
# ============================================================================

# Each proof must pass and its cover must be reached. A failed, undecided
# or timed-out run stops the target.
proofs: formal-mutants
	@for proof in $(PROOFS); do \
	  for task in proof cover; do \
	    sby -j 2 -f -d $(FORMAL_WORK)/$${proof}_$$task formal/$$proof.sby $$task > $(FORMAL_WORK)/$${proof}_$$task.log 2>&1; \
	    code=$$?; \
	    grep -h "summary: Elapsed clock\|DONE" $(FORMAL_WORK)/$${proof}_$$task.log | sed "s|^.*\] |$$proof $$task: |"; \
	    test $$code -eq 0 || { echo "FAIL: $$proof $$task ended with code $$code"; exit 1; }; \
	  done; \
	done
	@echo "PROOFS PASS: $(PROOFS)"

# The fault task of each proof asks for more than the mutation allows, or
# drops an interface rule, and must break the named assertion
FAULTS = sched_write_group:group_always load_shift:previous_always

proofs-fault: formal-mutants
	@for fault in $(FAULTS); do \
	  proof=$${fault%%:*}; \
	  target=$${fault##*:}; \
	  sby -j 2 -f -d $(FORMAL_WORK)/$${proof}_fault formal/$$proof.sby fault > $(FORMAL_WORK)/$${proof}_fault.log 2>&1; \
	  code=$$?; \
	  grep -h "failed assertion\|DONE" $(FORMAL_WORK)/$${proof}_fault.log | sed "s|^.*\] |$$proof fault: |"; \
	  test $$code -eq 2 || { echo "FAIL: $$proof fault ended with code $$code, not with a counterexample"; exit 1; }; \
	  grep -q "failed assertion $$proof\.$$target " $(FORMAL_WORK)/$${proof}_fault.log \
	    || { echo "FAIL: $$proof fault did not break $$target"; exit 1; }; \
	done
	@echo "PROOFS FAULT PASS: every fault task broke its assertion"
