# MUTANT PROOFS
# Proofs that the slice's surviving mutants leave its ports unchanged, with the
# control mutants that must fail. Outside CI; fails if any result is not the
# required one.
PROOF_JOBS ?= 2

.PHONY: proofs

proofs:
	$(PYTHON) tests/proofs/prove.py --jobs $(PROOF_JOBS) $(BUILD)/proofs $(PROOFS)

# The metal revision's mutation survivor in shift 6's fit window, which the sign-off command's
# survivor proofs could not take on the whole top (signoff/pending): proven under at most 64 beats
# a half, with its control, the same mutant under 65 beats, which must fail. In CI.
METAL_PROOFS := fit_window6 fit_window6_control
.PHONY: proofs-metal
proofs-metal:
	$(PYTHON) tests/proofs/prove.py --jobs 2 $(BUILD)/proofs-metal $(METAL_PROOFS)
CI_TARGETS += proofs-metal
