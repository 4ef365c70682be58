# Payload buffer and record builder unit tests; SIM and SIM_FLAGS come from tools/tools.mk

PAYLOAD_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PAYLOAD_BUILD ?= $(PAYLOAD_DIR)/../../../build/unit_payload
PAYLOAD_TESTS ?= basic r5 stall mixed rate queue tiny short pending
PAYLOAD_SEEDS ?= 1 2 3
PAYLOAD_MUTANTS := 1 2 3 4 5 6 7 8 9 10
VERILATOR ?= verilator
PAYLOAD_VTB := $(PAYLOAD_BUILD)/verilator/tb_payload

.PHONY: payload payload-lint payload-sim payload-verilator payload-checks payload-rtl-mutants payload-rtl-mutants-bad

payload: payload-lint payload-sim payload-verilator payload-checks

$(PAYLOAD_BUILD):
	mkdir -p $@

# The package's unused constants belong to other units
payload-lint:
	for top in xru_payload xru_record; do \
	  $(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM -F $(PAYLOAD_DIR)/rtl.f --top-module $$top || exit 1; \
	done

payload-sim: | $(PAYLOAD_BUILD)
	@pass=0; fail=0; \
	for test in $(PAYLOAD_TESTS); do for seed in $(PAYLOAD_SEEDS); do \
	  if $(SIM) $(SIM_FLAGS) -F $(PAYLOAD_DIR)/files.f --top tb_payload --seed $$seed +test=$$test +seed=$$seed \
	      > $(PAYLOAD_BUILD)/sim_$${test}_$$seed.log 2>&1; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "failed: $$test seed $$seed"; fi; \
	done; done; \
	echo "payload sim: $$pass passed, $$fail failed"; test $$fail -eq 0

$(PAYLOAD_VTB): $(PAYLOAD_DIR)/files.f $(PAYLOAD_DIR)/rtl.f $(PAYLOAD_DIR)/tb_payload.sv $(wildcard $(PAYLOAD_DIR)/../../../rtl/xru_payload*.sv $(PAYLOAD_DIR)/../../../rtl/xru_record*.sv) | $(PAYLOAD_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -F $(PAYLOAD_DIR)/files.f --top-module tb_payload \
	  -Mdir $(PAYLOAD_BUILD)/verilator -o tb_payload

payload-verilator: $(PAYLOAD_VTB)
	@pass=0; fail=0; \
	for test in $(PAYLOAD_TESTS); do for seed in $(PAYLOAD_SEEDS); do \
	  if $(PAYLOAD_VTB) +test=$$test +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	      > $(PAYLOAD_BUILD)/verilator_$${test}_$$seed.log 2>&1; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "failed: $$test seed $$seed"; fi; \
	done; done; \
	echo "payload verilator: $$pass passed, $$fail failed"; test $$fail -eq 0

# Each mutant breaks one expectation or input on purpose; the testbench must reject every one
payload-checks: $(PAYLOAD_VTB)
	@caught=0; missed=0; \
	for mutant in $(PAYLOAD_MUTANTS); do \
	  test=mixed; [ $$mutant = 1 ] && test=basic; [ $$mutant = 4 ] && test=stall; \
	  if $(PAYLOAD_VTB) +test=$$test +seed=1 +mutate=$$mutant > $(PAYLOAD_BUILD)/mutant_$$mutant.log 2>&1; then \
	    missed=$$((missed + 1)); echo "mutant $$mutant passed"; else caught=$$((caught + 1)); fi; \
	done; \
	echo "payload checks: $$caught passed, $$missed failed"; test $$missed -eq 0

# Top-level survivors 27 and 102 on copies of the RTL, which the pending test must fail
payload-rtl-mutants: | $(PAYLOAD_BUILD)
	python3 $(PAYLOAD_DIR)/rtl_mutants.py --unit $(PAYLOAD_DIR) --build $(PAYLOAD_BUILD) --sim "$(SIM) $(SIM_FLAGS)"

# The same with an unchanged copy, which must pass the test, so that the target fails
payload-rtl-mutants-bad: | $(PAYLOAD_BUILD)
	@if python3 $(PAYLOAD_DIR)/rtl_mutants.py --unit $(PAYLOAD_DIR) --build $(PAYLOAD_BUILD) --sim "$(SIM) $(SIM_FLAGS)" \
		--mutants identity --seeds 1 > $(PAYLOAD_BUILD)/rtl_mutants_bad.log 2>&1; then \
		cat $(PAYLOAD_BUILD)/rtl_mutants_bad.log; echo "payload-rtl-mutants-bad: an unchanged copy was taken as caught"; exit 1; \
	fi; \
	cat $(PAYLOAD_BUILD)/rtl_mutants_bad.log; echo "payload-rtl-mutants-bad: failed on the unchanged copy, as it must"
