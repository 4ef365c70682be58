# Align run on the routed netlist with SDF delays at SS, TT and FF
#
# Included by the root Makefile after tools/tools.mk. BUILD names the flow's build folder, whose
# results/ holds 6_final.odb, 6_final.sdc and 6_final.spef.

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
SDF_DIR ?= build/sdf
SDF_CPUS ?= 6
SDF_THREADS ?= 1
SDF_GROUPS ?= 4
SDF_SEED ?= 1
SDF_LAUNCH_NS ?= 0.1

# Laburnum-XRU specification, "Lane reader and stamp": frames entering together are stamped
# within 4 core cycles of one another.
SDF_ALIGN_LIMIT = 4

# The bench holds every clock low for the first 5 ns. At SS, scan_en takes about 1.5 ns from the
# port through its buffer tree to settle at 0, and a core edge before that loads X into the core
# reset synchroniser.
SDF_CLOCK_START_NS = 5

# The bad input: lane 0's write pointer reaches its reader 4.7 ns late. A clock-to-output delay
# longer than the time between two pointer changes is swallowed, and 2.4 ns on the second stage
# alone turned the outputs X, so the delay is split over both synchroniser stages.
SDF_BAD_SYNC = u_lane0\.u_wr_gray_sync\.sync_q
SDF_BAD_SLOW = --slow '$(SDF_BAD_SYNC)1\[[0-9]+\]\$$_DFF_P_' 1800 6 --slow '$(SDF_BAD_SYNC)2\[[0-9]+\]\$$_DFF_P_' 2900 6
SDF_BAD_EXPECT = cycles, over the limit of $(SDF_ALIGN_LIMIT)

# The bench's clock gate model is timed at its pins and takes only the unconditional delay, so
# each clock gate counts as annotated in part.
SDF_GATE_CELL = ICGx2_ASAP7_75t_L

SDF_RESULTS = $(abspath $(BUILD))/results
SDF_WORK = $(abspath $(SDF_DIR))
SDF_CASE = align_sdf
SDF_SCOPE = xru_tb.dut.u_routed

# Timing check violations are allowed only on the first stage of a synchroniser named in the
# Laburnum-XRU specification, "Crossings". The list is read from that table.
SDF_SPEC = doc/specification.rst
SDF_NETLIST ?= $(SDF_WORK)/common/xru_routed.v
SDF_CORNERS ?= ss tt ff
SDF_REPORT_DIR ?= $(SDF_DIR)
SDF_REPORT = $(abspath $(SDF_REPORT_DIR))

# Placement of the violations: run folder, corners, netlist, folder for the tables
sdf_place = python3 tests/sdf/place_violations.py $(1) --corners $(2) --netlist $(3) --spec $(SDF_SPEC) \
	--scope $(SDF_SCOPE) --violation-pattern '$(SIM_SDF_VIOLATIONS)' --out $(4)

SDF_TARGETS = sdf-align sdf-align-ss sdf-align-tt sdf-align-ff sdf-align-bad sdf-prep \
	sdf-align-violations sdf-align-violations-bad
.PHONY: $(SDF_TARGETS)
$(SDF_TARGETS): CPUS = $(SDF_CPUS)
$(SDF_TARGETS): THREADS = $(SDF_THREADS)

sdf-align: sdf-align-ss sdf-align-tt sdf-align-ff
	$(CPU_PIN) $(call sdf_place,$(SDF_WORK),ss tt ff,$(SDF_WORK)/common/xru_routed.v,$(SDF_WORK))

# Netlist, shell, cell models and the shortened case
sdf-prep:
	@test -n '$(call SIM_SDF,max,scope,file,report,1)' && test -n '$(SIM_SDF_COVERAGE)' && \
		test -n '$(SIM_SDF_VIOLATIONS)' || \
		{ echo "sdf-align: SIM_SDF, SIM_SDF_COVERAGE or SIM_SDF_VIOLATIONS missing from tools/tools.mk"; exit 1; }
	@for file in 6_final.odb 6_final.sdc 6_final.spef; do \
		test -s $(SDF_RESULTS)/$$file || { echo "sdf-align: $(SDF_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@rm -rf $(SDF_WORK)/common $(SDF_WORK)/tests && mkdir -p $(SDF_WORK)/common/cells
	@NETLIST_DB=$(SDF_RESULTS)/6_final.odb NETLIST_OUT=$(SDF_WORK)/common/xru.v \
		$(LAYOUT_RUN) tools/equiv/write_netlist.tcl > $(SDF_WORK)/common/netlist.log 2>&1; \
	test -s $(SDF_WORK)/common/xru.v || { echo "sdf-align: no netlist, see $(SDF_WORK)/common/netlist.log"; exit 1; }
	python3 tests/sdf/make_wrapper.py $(SDF_WORK)/common/xru.v $(SDF_RESULTS)/6_final.sdc \
		--netlist-out $(SDF_WORK)/common/xru_routed.v --wrapper-out $(SDF_WORK)/common/xru_shell.sv --launch-ns $(SDF_LAUNCH_NS)
	python3 tests/sdf/cell_models.py $(SDF_WORK)/common/cells $(CURDIR) > $(SDF_WORK)/common/cells.f
	python3 tests/sdf/cut_case.py tests/cases/align $(SDF_WORK)/tests/cases/$(SDF_CASE) --groups $(SDF_GROUPS)

# SDF of one corner: corner, the flow's Liberty list
define sdf_write
	@mkdir -p $(SDF_WORK)/$(1)
	@libs=$$($(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		print-$(2) print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //' | tr '\n' ' '); \
	test -n "$$libs" || { echo "sdf-align: the flow gave no $(2)"; exit 1; }; \
	hash=$$( { echo "$$libs"; sha256sum $(SDF_WORK)/common/xru.v $(SDF_RESULTS)/6_final.spef \
		$(SDF_RESULTS)/6_final.sdc tests/sdf/write_sdf.tcl; } | sha256sum | cut -c1-64 ); \
	if [ -s $(SDF_WORK)/$(1)/xru.sdf ] && [ "$$hash" = "$$(cat $(SDF_WORK)/$(1)/sdf.sha 2>/dev/null)" ]; then \
		echo "sdf-align $(1): inputs unchanged, $(SDF_WORK)/$(1)/xru.sdf kept"; exit 0; \
	fi; \
	rm -f $(SDF_WORK)/$(1)/sdf.sha; \
	start=$$(date +%s); \
	SDF_LIBS="$$libs" SDF_NETLIST=$(SDF_WORK)/common/xru.v SDF_SPEF=$(SDF_RESULTS)/6_final.spef \
		SDF_SDC=$(SDF_RESULTS)/6_final.sdc SDF_OUT=$(SDF_WORK)/$(1)/xru.sdf \
		$(CPU_PIN) sta -no_init -no_splash -exit tests/sdf/write_sdf.tcl > $(SDF_WORK)/$(1)/sdf.log 2>&1; \
	status=$$?; \
	grep 'unannotated drivers' $(SDF_WORK)/$(1)/sdf.log | sed 's/^/sdf-align $(1): parasitics: /'; \
	echo "sdf-align $(1): SDF written in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^write_sdf: wrote' $(SDF_WORK)/$(1)/sdf.log || \
		{ echo "sdf-align $(1): no SDF, see $(SDF_WORK)/$(1)/sdf.log"; exit 1; }; \
	echo "$$hash" > $(SDF_WORK)/$(1)/sdf.sha
endef

# Align run and its check: corner, SDF triple, SDF file
define sdf_run
	@cd $(SDF_WORK) && start=$$(date +%s); \
	$(SIM_RUN) --threads $(THREADS) $(call SIM_SDF,$(2),$(SDF_SCOPE),$(3),$(SDF_WORK)/$(1)/violations.txt,$(SDF_SEED)) \
		-f $(SDF_WORK)/common/cells.f $(SDF_WORK)/common/xru_routed.v $(SDF_WORK)/common/xru_shell.sv \
		$(CURDIR)/tb/xru_tb.sv $(CURDIR)/tests/sdf/align_figure.sv --top xru_tb --top align_figure \
		+test=$(SDF_CASE) +seed=$(SDF_SEED) +clock_start_ns=$(SDF_CLOCK_START_NS) > $(SDF_WORK)/$(1)/sim.log 2>&1; \
	status=$$?; \
	echo "sdf-align $(1): simulation $$(( $$(date +%s) - start )) s on CPU $(CPUS), exit $$status"; \
	cd $(CURDIR) && python3 tests/sdf/check_align.py $(SDF_WORK)/$(1)/sim.log --corner $(1) --status $$status \
		--limit $(SDF_ALIGN_LIMIT) --groups $(SDF_GROUPS) --coverage-pattern '$(SIM_SDF_COVERAGE)' \
		--partial-allowed $$(grep -c '^ *$(SDF_GATE_CELL) ' $(SDF_WORK)/common/xru_routed.v) \
		--violation-pattern '$(SIM_SDF_VIOLATIONS)' --violations $(SDF_WORK)/$(1)/violations.txt; \
	align=$$?; \
	$(CPU_PIN) $(call sdf_place,$(SDF_WORK),$(1),$(SDF_WORK)/common/xru_routed.v,$(SDF_WORK)); \
	place=$$?; \
	test $$align -eq 0 && test $$place -eq 0
endef

sdf-align-ss: sdf-prep
	$(call sdf_write,ss,WC_NLDM_LIB_FILES)
	$(call sdf_run,ss,max,$(SDF_WORK)/ss/xru.sdf)

sdf-align-tt: sdf-prep
	$(call sdf_write,tt,TC_NLDM_LIB_FILES)
	$(call sdf_run,tt,max,$(SDF_WORK)/tt/xru.sdf)

sdf-align-ff: sdf-prep
	$(call sdf_write,ff,BC_NLDM_LIB_FILES)
	$(call sdf_run,ff,min,$(SDF_WORK)/ff/xru.sdf)

# Passes only if the check fails on an SS SDF whose lane 0 pointer synchroniser is slow
sdf-align-bad: sdf-prep
	$(call sdf_write,ss,WC_NLDM_LIB_FILES)
	@mkdir -p $(SDF_WORK)/bad
	python3 tests/sdf/slow_path.py $(SDF_WORK)/ss/xru.sdf $(SDF_WORK)/bad/xru.sdf $(SDF_BAD_SLOW)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdf-align-run-bad > $(SDF_WORK)/bad/check.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -qF '$(SDF_BAD_EXPECT)' $(SDF_WORK)/bad/check.log; then \
		echo "sdf-align-bad: the check failed as expected: $$(grep -m1 -F '$(SDF_BAD_EXPECT)' $(SDF_WORK)/bad/check.log)"; \
	else \
		tail -20 $(SDF_WORK)/bad/check.log; \
		echo "sdf-align-bad: the check did not fail with '$(SDF_BAD_EXPECT)' (exit $$status)"; \
		exit 1; \
	fi

.PHONY: sdf-align-run-bad
sdf-align-run-bad: CPUS = $(SDF_CPUS)
sdf-align-run-bad: THREADS = $(SDF_THREADS)
sdf-align-run-bad:
	$(call sdf_run,bad,max,$(SDF_WORK)/bad/xru.sdf)

# Logs without the bench's error count, each of which must fail the check with the line of its
# case's expect.txt. sdf_bad_count is the SS log of the run with the clocks started at 0, with its
# "1 errors" line taken out, and sdf_bad_pass_count a passing SS log with its "0 errors" line and
# the simulator's warning line taken out. Both come from a netlist with 8 clock gates, which the
# check is given as partly annotated instances.
SDF_BAD_COUNT_GATES = 8

# Target, case, exit status of its run
define sdf_bad_log
	@mkdir -p $(SDF_WORK)/$(1)
	@expect="$$(cat $(2)/expect.txt)"; \
	python3 tests/sdf/check_align.py $(2)/sim.log --corner ss --status $(3) \
		--limit $(SDF_ALIGN_LIMIT) --groups $(SDF_GROUPS) --coverage-pattern '$(SIM_SDF_COVERAGE)' \
		--partial-allowed $(SDF_BAD_COUNT_GATES) --violation-pattern '$(SIM_SDF_VIOLATIONS)' \
		> $(SDF_WORK)/$(1)/check.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -qF -- "$$expect" $(SDF_WORK)/$(1)/check.log; then \
		echo "$(1): the check failed as expected: $$(grep -m1 -F -- "$$expect" $(SDF_WORK)/$(1)/check.log)"; \
	else \
		tail -20 $(SDF_WORK)/$(1)/check.log; \
		echo "$(1): the check did not fail with '$$expect' (exit $$status)"; \
		exit 1; \
	fi
endef

.PHONY: sdf-align-bad-count sdf-align-bad-pass-count
sdf-align-bad-count:
	$(call sdf_bad_log,sdf-align-bad-count,tools/logs/sdf_bad_count,1)

sdf-align-bad-pass-count:
	$(call sdf_bad_log,sdf-align-bad-pass-count,tools/logs/sdf_bad_pass_count,0)

# Placement alone, on runs already in SDF_DIR. The tables go to SDF_REPORT_DIR, so a release's
# folder can be read without writing into it.
sdf-align-violations:
	$(CPU_PIN) $(call sdf_place,$(SDF_WORK),$(SDF_CORNERS),$(SDF_NETLIST),$(SDF_REPORT))

# Bad inputs of the placement, each of which must fail it with every line of its case's expect.txt.
# Both reports are the SS report of the passing run behind tools/logs/sdf_bad_pass_count, whose
# log gives 9 violations: sdf_bad_violation has two lines moved to a second stage and to a flop
# outside the synchronisers, and sdf_bad_violation_count has its last line taken out. The netlist
# case drops the core reset synchroniser's first stage from the netlist. They need a netlist
# written by sdf-prep (SDF_NETLIST).
SDF_BAD_PLACE_LOG = tools/logs/sdf_bad_pass_count/sim.log

# Target, case, corners, netlist
define sdf_bad_place
	@rm -rf $(SDF_REPORT)/$(1) && mkdir -p $(SDF_REPORT)/$(1)/ss
	@test ! -e $(2)/violations.txt || cp $(2)/violations.txt $(SDF_BAD_PLACE_LOG) $(SDF_REPORT)/$(1)/ss/
	@$(CPU_PIN) $(call sdf_place,$(SDF_REPORT)/$(1),$(3),$(4),$(SDF_REPORT)/$(1)) > $(SDF_REPORT)/$(1)/check.log 2>&1; \
	status=$$?; \
	missing=0; \
	while IFS= read -r line; do \
		grep -qF -- "$$line" $(SDF_REPORT)/$(1)/check.log || { echo "$(1): no line '$$line'"; missing=1; }; \
	done < $(2)/expect.txt; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then \
		echo "$(1): the check failed as expected:"; \
		grep -F -f $(2)/expect.txt $(SDF_REPORT)/$(1)/check.log; \
	else \
		tail -20 $(SDF_REPORT)/$(1)/check.log; \
		echo "$(1): the check did not fail with the lines of $(2)/expect.txt (exit $$status)"; \
		exit 1; \
	fi
endef

sdf-align-violations-bad:
	@test -s $(SDF_NETLIST) || { echo "sdf-align-violations-bad: $(SDF_NETLIST) is missing, run sdf-prep"; exit 1; }
	$(call sdf_bad_place,sdf_bad_violation,tools/logs/sdf_bad_violation,ss,$(SDF_NETLIST))
	$(call sdf_bad_place,sdf_bad_violation_count,tools/logs/sdf_bad_violation_count,ss,$(SDF_NETLIST))
	@mkdir -p $(SDF_REPORT) && grep -vF '\u_core_rst_sync.sync_q1' $(SDF_NETLIST) > $(SDF_REPORT)/netlist_without_core_sync.v
	$(call sdf_bad_place,sdf_bad_violation_netlist,tests/cases/sdf_bad_violation_netlist,,$(SDF_REPORT)/netlist_without_core_sync.v)
