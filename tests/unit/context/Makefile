# Context engine and tracker unit test, run from the repository root.
# A run passes when it exits 0 and its last line is BENCH PASS.

CONTEXT_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
CONTEXT_SEEDS ?= 1 2 3

.PHONY: test-context test-context-bank-rule

test-context:
	$(foreach seed,$(CONTEXT_SEEDS),$(SIM) $(SIM_FLAGS) -f $(CONTEXT_DIR)files.f --top tb_context +seed=$(seed) &&) true

# Headers are released against the bank rule, so the bank_rule assertion must fail this run
test-context-bank-rule:
	! $(SIM) $(SIM_FLAGS) -f $(CONTEXT_DIR)files.f --top tb_context +seed=1 +break_bank_rule
