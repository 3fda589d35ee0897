# Lemmas behind the mutants that no port of a level shows (runs/mutants.rst): make proofs.
# Each is also run on a neighbouring wrong statement, which must be refuted.
.PHONY: proofs

proofs:
	tests/proofs/prove.sh
