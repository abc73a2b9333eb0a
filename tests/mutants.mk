# ============================================================================
# mutants.mk : proof of the top's equivalent descriptor mutant
# ============================================================================

MUTANT_PROOF     := tests/formal/read_select.sby
MUTANT_PROOF_OUT ?= $(BUILD)/formal

.PHONY: mutant-proof mutant-proof-fault

# Bank 5's scan as the top drives it, then the mutated descriptor store
# against the original under that scan's candidate timing. SBY exits
# non-zero on a failed, undecided or timed-out proof.
mutant-proof:
	mkdir -p $(MUTANT_PROOF_OUT)
	sby -f $(MUTANT_PROOF) environment -d $(MUTANT_PROOF_OUT)/environment
	sby -f $(MUTANT_PROOF) equivalence -d $(MUTANT_PROOF_OUT)/equivalence

# A sequencer that forgets its scan phase, and a read select stuck at 0
mutant-proof-fault:
	mkdir -p $(MUTANT_PROOF_OUT)
	! sby -f $(MUTANT_PROOF) environment_fault -d $(MUTANT_PROOF_OUT)/environment_fault \
	  > $(MUTANT_PROOF_OUT)/environment_fault.log 2>&1
	grep -q "failed assertion .*u_bank5.u_scan.u_candidate_check.done_apart" $(MUTANT_PROOF_OUT)/environment_fault.log
	! sby -f $(MUTANT_PROOF) equivalence_fault -d $(MUTANT_PROOF_OUT)/equivalence_fault \
	  > $(MUTANT_PROOF_OUT)/equivalence_fault.log 2>&1
	grep -q "failed assertion .*u_descstore_shadow.same_report_desc" $(MUTANT_PROOF_OUT)/equivalence_fault.log
	echo "both proofs failed on their faults, as they must"
