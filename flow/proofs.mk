# MUTANT PROOFS
# Proofs that the slice's surviving mutants leave its ports unchanged, with the
# control mutants that must fail. Outside CI; fails if any result is not the
# required one.
PROOF_JOBS ?= 2

.PHONY: proofs

proofs:
	$(PYTHON) tests/proofs/prove.py --jobs $(PROOF_JOBS) $(BUILD)/proofs $(PROOFS)
