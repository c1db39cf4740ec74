# Proof that the readout repair of release 1.2 changes no output while BIST stays idle

READOUT_PROOF_OUT = build/readout_proof
READOUT_PROOF_REPAIRED_SRC = $(LP_SRC)
READOUT_PROOF_REPAIRED = $(READOUT_PROOF_REPAIRED_SRC)/rtl/che_readout.sv
READOUT_PROOF_UNREPAIRED = $(LP_UNREPAIRED_SRC)/rtl/che_readout.sv
READOUT_PROOF_FILES = tests/formal/readout_equivalence.sby tests/formal/readout_miter.sv \
    tests/formal/readout_clock.v tests/formal/che_clock_gate.sv
READOUT_PROOF_TIME = 1800

.PHONY: readout-proof readout-proof-with-bist

$(LP_SRC)/rtl/che_readout.sv: $(LP_SRC)/applied ;

$(LP_UNREPAIRED_SRC)/rtl/che_readout.sv: $(LP_UNREPAIRED_SRC)/applied ;

# Both copies get module names of their own. The proof reads the gate model
# of tests/formal in place of the kit cell.
define readout_proof_stage
	rm -rf $(1)
	mkdir -p $(1)
	cp $(READOUT_PROOF_FILES) $(1)/
	sed 's/\<che_readout\>/che_readout_unrepaired/' $(READOUT_PROOF_UNREPAIRED) > $(1)/che_readout_unrepaired.sv
	sed 's/\<che_readout\>/che_readout_repaired/' $(READOUT_PROOF_REPAIRED) > $(1)/che_readout_repaired.sv
endef

# A task passes on its status line alone, so a timeout, an unknown result
# or a missing tool fails the target.
readout-proof: $(READOUT_PROOF_UNREPAIRED) $(READOUT_PROOF_REPAIRED) $(READOUT_PROOF_FILES)
	$(call readout_proof_stage,$(READOUT_PROOF_OUT)/no_bist)
	cd $(READOUT_PROOF_OUT)/no_bist && timeout $(READOUT_PROOF_TIME) sby -j 4 -f readout_equivalence.sby no_bist reach \
	    > sby.log 2>&1 || true
	grep -h "summary:" $(READOUT_PROOF_OUT)/no_bist/sby.log || tail -n 20 $(READOUT_PROOF_OUT)/no_bist/sby.log
	grep -q '^PASS' $(READOUT_PROOF_OUT)/no_bist/readout_equivalence_no_bist/status
	grep -q '^PASS' $(READOUT_PROOF_OUT)/no_bist/readout_equivalence_reach/status
	@echo "readout proof: PASS"

# With BIST free the repair must show, so this target passes only when the
# solver returns a counterexample.
readout-proof-with-bist: $(READOUT_PROOF_UNREPAIRED) $(READOUT_PROOF_REPAIRED) $(READOUT_PROOF_FILES)
	$(call readout_proof_stage,$(READOUT_PROOF_OUT)/with_bist)
	cd $(READOUT_PROOF_OUT)/with_bist && timeout $(READOUT_PROOF_TIME) sby -j 4 -f readout_equivalence.sby with_bist \
	    > sby.log 2>&1 || true
	grep -h "summary:" $(READOUT_PROOF_OUT)/with_bist/sby.log || tail -n 20 $(READOUT_PROOF_OUT)/with_bist/sby.log
	grep -q '^FAIL' $(READOUT_PROOF_OUT)/with_bist/readout_equivalence_with_bist/status
	@echo "readout proof with BIST: counterexample found, as expected"
