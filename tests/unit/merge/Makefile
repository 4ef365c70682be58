# Unit testbenches of the merge, parser and configuration, run from the repository root.
# SIM and SIM_FLAGS come from the tools' make include.

UNIT_MERGE_DIR := tests/unit/merge
UNIT_MERGE_BENCHES := merge parser config

.PHONY: unit-merge unit-merge-vectors $(addprefix unit-merge-,$(UNIT_MERGE_BENCHES))

unit-merge: $(addprefix unit-merge-,$(UNIT_MERGE_BENCHES))

$(addprefix unit-merge-,$(UNIT_MERGE_BENCHES)): unit-merge-%:
	$(SIM) $(SIM_FLAGS) -f $(UNIT_MERGE_DIR)/$*.f --top tb_$*

# Writes hash_vectors.svh again from its generator
unit-merge-vectors:
	python3 $(UNIT_MERGE_DIR)/hash_vectors.py
