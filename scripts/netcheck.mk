# Netlist checks of xru: equivalence with the RTL, scan shift and the four-state reset check
#
# Included by the root Makefile, or run alone with make -f scripts/netcheck.mk TARGET.

NETCHECK_MK := $(lastword $(MAKEFILE_LIST))

ifndef SIM_RUN
include tools/tools.mk
endif
include tools/equiv/equiv.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow

# Other runs take the CPUs above 3, so every check here keeps to four threads on CPUs 0 to 3.
NETCHECK_CPUS ?= 0-3
NETCHECK_THREADS ?= 4

# Netlist under check
# NETCHECK_STAGE is synth, place, cts, route or final. NETCHECK_NETLIST names a netlist file instead,
# and NETCHECK_TAG keeps its results apart.
NETCHECK_STAGE ?= final
NETCHECK_NETLIST ?=
NETCHECK_TAG ?= $(NETCHECK_STAGE)
NETCHECK = $(shell readlink -f build)/netcheck

stage_db = $(BUILD)/results/$(patsubst place,3_place,$(patsubst cts,4_cts,$(patsubst route,5_route,$(patsubst final,6_final,$(1))))).odb

# Netlist of NETCHECK_STAGE, or NETCHECK_NETLIST, into $(1)
define write_netlist
	@mkdir -p $(dir $(1)) && rm -f $(1)
	@if [ -n "$(NETCHECK_NETLIST)" ]; then \
		echo "netcheck: netlist $(NETCHECK_NETLIST)"; cp $(NETCHECK_NETLIST) $(1); \
	elif [ "$(NETCHECK_STAGE)" = synth ]; then \
		echo "netcheck: netlist $(BUILD)/synth/xru.v"; cp $(BUILD)/synth/xru.v $(1); \
	elif [ -f $(call stage_db,$(NETCHECK_STAGE)) ]; then \
		echo "netcheck: netlist written from $(call stage_db,$(NETCHECK_STAGE))"; \
		NETLIST_DB=$(abspath $(call stage_db,$(NETCHECK_STAGE))) NETLIST_OUT=$(1) \
			$(LAYOUT_RUN) $(EQUIV_WRITE_NETLIST) > $(1).log 2>&1; \
	fi
	@test -s $(1) || { echo "netcheck: no netlist of $(or $(NETCHECK_NETLIST),$(NETCHECK_STAGE))"; exit 1; }
endef

NETCHECK_TARGETS = equiv scan-shift xcheck netcheck netcheck-bad netcheck-bad-equiv netcheck-bad-equiv-scan \
	netcheck-bad-scan netcheck-bad-scan-sim netcheck-bad-spare netcheck-bad-xcheck
.PHONY: $(NETCHECK_TARGETS)
$(NETCHECK_TARGETS): CPUS = $(NETCHECK_CPUS)
$(NETCHECK_TARGETS): THREADS = $(NETCHECK_THREADS)

netcheck: equiv scan-shift xcheck

# ---------------------------------------------------------------------------------------------
# Equivalence
#
# The equivalence checker refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real folder behind build/ with its inputs in in/. Only exit 0 passes.
# ---------------------------------------------------------------------------------------------

EQUIV_DIR = $(NETCHECK)/equiv_$(NETCHECK_TAG)
EQUIV_FILE_LIST ?= rtl/files.f

equiv:
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call write_netlist,$(EQUIV_DIR)/xru.v)
	$(EQUIV_STRIP) $(EQUIV_DIR)/xru.v scan_out $(EQUIV_DIR)/in/net.v

# Reference
	$(EQUIV_REF) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v \
		--findings $(EQUIV_DIR)/in/ref.findings $$(cat $(EQUIV_FILE_LIST)) > $(EQUIV_DIR)/ref.log 2>&1
	@test -s $(EQUIV_DIR)/in/ref.v || { echo "equiv: no reference written, see $(EQUIV_DIR)/ref.log"; exit 1; }
	@unknown=$$(cut -d' ' -f1 $(EQUIV_DIR)/in/ref.findings | sort -u | grep -vxF $(addprefix -e ,$(EQUIV_FINDINGS))); \
	if [ -n "$$unknown" ]; then \
		echo "equiv: the reference has findings of kind $$unknown, which the job does not allow for"; exit 1; \
	fi

# Job
	@libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	{ cat $(EQUIV_JOB); echo "liberty_files: [$${libs%, }]"; echo "threads: $(THREADS)"; } > $(EQUIV_DIR)/job.yaml

	@cd $(EQUIV_DIR) && start=$$(date +%s); \
	$(EQUIV_RUN) job.yaml > equiv.out 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); echo "$$seconds" > seconds.txt; \
	grep 'Verdict:' equiv.out | tail -1; \
	case $$status in \
		0) echo "equiv: $(NETCHECK_TAG) netlist equal to the RTL, $$seconds s on CPUs $(CPUS)";; \
		1) echo "equiv: $(NETCHECK_TAG) netlist differs from the RTL ($$seconds s), see $(EQUIV_DIR)";; \
		2) echo "equiv: no answer on the $(NETCHECK_TAG) netlist ($$seconds s), which is a failure";; \
		*) echo "equiv: the check could not run (exit $$status), see $(EQUIV_DIR)/equiv.out";; \
	esac; \
	exit $$status

# ---------------------------------------------------------------------------------------------
# Scan shift
#
# SCAN_TRACE_NETLIST, if given, is the netlist whose chains the testbench expects, so that a
# testbench of a good netlist can be run on a broken one.
# ---------------------------------------------------------------------------------------------

SCAN_DIR = $(NETCHECK)/scan_$(NETCHECK_TAG)
SCAN_TRACE_NETLIST ?=
# spares_used.txt of a metal-only change, whose spare flops may take a clock
SCAN_USED_SPARES ?=

scan-shift:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call write_netlist,$(SCAN_DIR)/xru.v)
	@python3 scripts/scan_shift.py $(or $(SCAN_TRACE_NETLIST),$(SCAN_DIR)/xru.v) --simulate $(SCAN_DIR)/xru.v \
		--out $(SCAN_DIR) $(if $(SCAN_USED_SPARES),--used-spares $(SCAN_USED_SPARES)) > $(SCAN_DIR)/chains.log 2>&1; \
		status=$$?; cat $(SCAN_DIR)/chains.log; exit $$status
	@start=$$(date +%s); \
	$(SIM_RUN) --threads $(THREADS) -nospecify -f $(SCAN_DIR)/files.f --top scan_shift_tb \
		> $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -m 20 'ERROR\|error' $(SCAN_DIR)/sim.log; \
	verdict=$$(grep '^SCAN SHIFT ' $(SCAN_DIR)/sim.log | tail -1); \
	echo "scan-shift: $${verdict:-no verdict} (simulation exit $$status, $$seconds s)"; \
	test $$status -eq 0 && echo "$$verdict" | grep -q '^SCAN SHIFT PASS'

# ---------------------------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------------------------

XCHECK_DIR = $(NETCHECK)/xcheck_$(NETCHECK_TAG)

xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	$(call write_netlist,$(XCHECK_DIR)/xru.v)
	scripts/xcheck $(XCHECK_DIR)/xru.v --out $(XCHECK_DIR) --sim "$(SIM_RUN) --threads $(THREADS)"

# ---------------------------------------------------------------------------------------------
# Bad inputs
#
# Each case in tests/cases/netcheck_bad_* edits a copy of the netlist under check. It passes
# only if its check then fails with the message in the case's expect file.
# ---------------------------------------------------------------------------------------------

BAD_DIR = $(NETCHECK)/bad_$(NETCHECK_TAG)

# target, case folder, expect file, check, more make arguments
define bad_case
	@mkdir -p $(BAD_DIR)/$(1)
	$(call write_netlist,$(BAD_DIR)/$(1)/good.v)
	python3 tests/cases/$(2)/make_bad.py $(BAD_DIR)/$(1)/good.v $(BAD_DIR)/$(1)/bad.v
	@$(MAKE) --no-print-directory -f $(NETCHECK_MK) $(4) NETCHECK_NETLIST=$(BAD_DIR)/$(1)/bad.v \
		NETCHECK_TAG=bad_$(1) $(5) > $(BAD_DIR)/$(1)/check.log 2>&1; status=$$?; \
	expect=$$(cat tests/cases/$(2)/$(3)); \
	if [ $$status -ne 0 ] && grep -qF "$$expect" $(BAD_DIR)/$(1)/check.log; then \
		echo "$@: $(4) failed as expected: $$(grep -m1 -F "$$expect" $(BAD_DIR)/$(1)/check.log)"; \
	else \
		tail -20 $(BAD_DIR)/$(1)/check.log; \
		echo "$@: $(4) did not fail with '$$expect' (exit $$status)"; exit 1; \
	fi
endef

netcheck-bad: netcheck-bad-equiv netcheck-bad-equiv-scan netcheck-bad-scan netcheck-bad-scan-sim netcheck-bad-spare \
	netcheck-bad-xcheck

netcheck-bad-equiv:
	$(call bad_case,equiv,netcheck_bad_equiv,expect.txt,equiv)

# A scan flop that would shift in the functional mode
netcheck-bad-equiv-scan:
	$(call bad_case,equiv_scan,netcheck_bad_equiv_scan,expect.txt,equiv)

netcheck-bad-scan:
	$(call bad_case,scan,netcheck_bad_scan,expect.txt,scan-shift)

# The testbench of the good netlist, simulated on the broken one
netcheck-bad-scan-sim:
	$(call bad_case,scan_sim,netcheck_bad_scan,expect_sim.txt,scan-shift,SCAN_TRACE_NETLIST=$(BAD_DIR)/scan_sim/good.v)

# A spare flop whose SE follows scan_en in place of its tie cell
netcheck-bad-spare:
	$(call bad_case,spare,netcheck_bad_spare,expect.txt,scan-shift)

netcheck-bad-xcheck:
	$(call bad_case,xcheck,netcheck_bad_xcheck,expect.txt,xcheck)
