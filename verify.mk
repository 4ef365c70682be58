# Verification, sign-off and continuous integration of xru, included by the root Makefile

include tests/bench.mk
include tests/unit/lane/Makefile
include tests/unit/merge/Makefile
include tests/unit/context/Makefile
include tests/unit/payload/Makefile
include scripts/checks.mk
include scripts/netcheck.mk

SIGNOFF = signoff run signoff/xru.toml
SIGNOFF_FLAGS ?=
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants
SIGNOFF_OUT = $(dir $(BUILD))signoff

.PHONY: unit model signoff-ci early floorplan-check flow-gate ci signoff

# Unit testbenches
unit: test-lane unit-merge test-context payload-sim payload-rtl-mutants payload-rtl-mutants-bad

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Sign-off of the sources, every landing
signoff-ci:
	$(SIGNOFF) -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_OUT)/ci

# Constraints and taps on the placed layout
early: place
	$(SIGNOFF) -j $(THREADS) --early $(BUILD)/results/3_place.def --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed layout
floorplan-check: place
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/results/2_floorplan.def --placed $(BUILD)/results/3_place.def --config flow/config.mk

# Flow reports against the open items
flow-gate: route
	python3 scripts/flow_gate.py --reports $(BUILD)/reports --pending signoff/pending \
		--route-log $(BUILD)/logs/5_1_grt.log --overflow-line '$(GRT_OVERFLOW_LINE)'

# CI stops at detailed routing, so equivalence takes the routed netlist. Only a proof passes.
ci: NETCHECK_STAGE = route
ci: unit bench signoff-ci route early floorplan-check flow-gate equiv

# Whole sign-off from a clean build: the command, then the layout analyses of our own. Each runs
# whatever the others gave, and the target fails after them if any failed.
signoff: final
	@failed=""; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in own-checks netcheck sdf-align power-report flow-timing; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own analysis passed"
