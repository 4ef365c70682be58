# Layout checks of our own, beside sign-off: clock tree, Gray pointer buses, cells

ifndef OPENROAD_EXE
include tools/tools.mk
endif
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
RESULTS ?= $(BUILD)/results

# Layout
# CHECK_ODB, when given, is turned into a DEF by the flow's own executable, because openroad can't
# read the database that the flow's router writes.
CHECK_STAGE ?= 6_final
CHECK_DEF ?= $(RESULTS)/$(CHECK_STAGE).def
CHECK_ODB ?=
CHECK_DIR ?= build/checks
CHECK_LAYOUT = $(if $(CHECK_ODB),$(CHECK_DIR)/$(notdir $(basename $(CHECK_ODB))).def,$(CHECK_DEF))
CHECK_NAME = $(notdir $(basename $(CHECK_LAYOUT)))
CHECK_WORK ?= $(CHECK_DIR)/$(CHECK_NAME)

# Parasitics: extract (OpenRCX on the routed DEF), placement (estimated, before routing) or a SPEF
CHECK_PARASITICS ?= extract
CHECK_SPEF = $(if $(filter extract,$(CHECK_PARASITICS)),$(CHECK_DIR)/$(CHECK_NAME).spef,$(filter-out placement,$(CHECK_PARASITICS)))

# Constraints
CHECK_FUNC_SDC ?= constraints/func.sdc
CHECK_SHIFT_SDC ?= constraints/shift.sdc

# Run
CHECK_CPUS ?= 0-3
CHECK_THREADS ?= 4
CHECK_PIN = taskset -c $(CHECK_CPUS)
CHECK_OPENROAD ?= openroad

# Kit files as the flow names them: LEFs, SS and FF Liberty with the macros' views, RC settings
CHECK_ORFS = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk
CHECK_FLOW_VARIABLES = TECH_LEF SC_LEF ADDITIONAL_LEFS WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS \
	SET_RC_TCL RCX_RULES

define check_environment
	mkdir -p $(CHECK_WORK) && \
	$(CHECK_ORFS) $(addprefix print-,$(CHECK_FLOW_VARIABLES)) \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p' > $(CHECK_WORK)/flow.sh && \
	. $(abspath $(CHECK_WORK))/flow.sh && \
	export CHECK_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
		CHECK_SLOW_LIBS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
		CHECK_TYPICAL_LIBS="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
		CHECK_FAST_LIBS="$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
		CHECK_RC_TCL="$$SET_RC_TCL" CHECK_RCX_RULES="$$RCX_RULES" \
		CHECK_DEF=$(CHECK_LAYOUT) CHECK_PARASITICS=$(or $(CHECK_SPEF),placement) \
		CHECK_FUNC_SDC=$(CHECK_FUNC_SDC) CHECK_SHIFT_SDC=$(CHECK_SHIFT_SDC) \
		CHECK_WORK=$(CHECK_WORK) CHECK_OPENROAD=$(CHECK_OPENROAD)
endef

# check name, command: the log stays in CHECK_WORK, the report goes to the terminal, and the target
# passes only on exit status 0 with CHECK PASS as the report's last line
define run_check
	@$(check_environment) CHECK_REPORT=$(CHECK_WORK)/$(1).txt && \
	rm -f $(CHECK_WORK)/$(1).txt && \
	{ $(2) > $(CHECK_WORK)/$(1).log 2>&1; status=$$?; \
	if [ -s $(CHECK_WORK)/$(1).txt ]; then cat $(CHECK_WORK)/$(1).txt; \
	else tail -20 $(CHECK_WORK)/$(1).log; echo "$(1): no report written"; echo "CHECK FAIL"; fi; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(CHECK_WORK)/$(1).txt)" = "CHECK PASS" ]; }
endef

.PHONY: clock-report gray-report cell-report port-report margin-trace margin-trace-bad own-checks own-checks-bad check-parasitics \
	own-checks-bad-cells own-checks-bad-clock own-checks-bad-gray own-checks-bad-port

clock-report: check-parasitics $(CHECK_LAYOUT)
	$(call run_check,clock_report,$(CHECK_PIN) $(CHECK_OPENROAD) -no_init -threads 1 -exit scripts/clock_report.tcl)

gray-report: check-parasitics $(CHECK_LAYOUT)
	$(call run_check,gray_report,$(CHECK_PIN) $(CHECK_OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/gray_report.tcl)
	$(call run_check,gray_report_ff,GRAY_CORNER=ff $(CHECK_PIN) $(CHECK_OPENROAD) -no_init -threads $(CHECK_THREADS) \
		-exit scripts/gray_report.tcl)

port-report: check-parasitics $(CHECK_LAYOUT)
	$(call run_check,port_report,$(CHECK_PIN) $(CHECK_OPENROAD) -no_init -threads 1 -exit scripts/port_report.tcl)

# Paths behind the margins, for comparing layouts; it fails only where a path is not found
margin-trace: check-parasitics $(CHECK_LAYOUT)
	$(call run_check,margin_trace,$(CHECK_PIN) $(CHECK_OPENROAD) -no_init -threads 1 -exit scripts/margin_trace.tcl)

# The same with the configuration inputs cut, which must fail on the traces that start there
margin-trace-bad: check-parasitics $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/bad_trace
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) margin-trace CHECK_WORK=$(CHECK_DIR)/bad_trace \
		CHECK_FUNC_SDC=tests/cases/margin_trace_bad/func.sdc > $(CHECK_DIR)/bad_trace/make.log 2>&1; then \
		echo "margin-trace-bad: the trace passed with the configuration inputs cut"; exit 1; \
	fi; \
	report=$(CHECK_DIR)/bad_trace/margin_trace.txt; \
	if [ "$$(tail -1 $$report 2>/dev/null)" = "CHECK FAIL" ] && grep -q "^FAIL func_ss_setup_cfg: no path" $$report; then \
		grep "^FAIL" $$report | sed 's/^/  /'; echo "margin-trace-bad: failed as it must"; \
	else \
		tail -5 $(CHECK_DIR)/bad_trace/make.log; \
		echo "margin-trace-bad: stopped without the failure 'FAIL func_ss_setup_cfg: no path'"; exit 1; \
	fi

cell-report: $(CHECK_LAYOUT)
	$(call run_check,cell_report,python3 scripts/cell_report.py --report $$CHECK_REPORT $(CHECK_LAYOUT) $$CHECK_LEFS)

# Every check runs, and the target fails after them if any failed.
own-checks:
	@failed=""; \
	for check in cell-report gray-report clock-report port-report; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# DEF from the flow's database
ifneq ($(CHECK_ODB),)
$(CHECK_LAYOUT): $(CHECK_ODB)
	@mkdir -p $(CHECK_DIR)
	printf 'read_db %s\nwrite_def %s\n' $(CHECK_ODB) $@ > $(CHECK_DIR)/write_def.tcl
	$(CHECK_PIN) $(OPENROAD_EXE) -no_init -threads $(CHECK_THREADS) -exit $(CHECK_DIR)/write_def.tcl \
		> $(CHECK_DIR)/write_def_$(CHECK_NAME).log 2>&1
endif

# Extraction of a routed DEF, again only when the DEF or the extraction's script changes
# A DEF without wires would give a SPEF of pin loads only, and the timing checks could pass on it,
# so the extraction stops there.
define extract_tcl
foreach lef $$::env(CHECK_LEFS) { read_lef $$lef }
read_def $(CHECK_LAYOUT)
set routed 0
foreach net [[ord::get_db_block] getNets] { if {[$$net getWire] ne "NULL"} { incr routed } }
if {!$$routed} { error "$(CHECK_LAYOUT) holds no routed net" }
puts "extract: $$routed routed nets"
source $(CURDIR)/scripts/via_resistance.tcl
set_via_resistance $$::env(CHECK_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $$::env(CHECK_RCX_RULES)
write_spef $(CHECK_SPEF).part
endef

check-parasitics: export CHECK_EXTRACT_TCL = $(extract_tcl)
check-parasitics:
ifeq ($(CHECK_PARASITICS),extract)
	@$(check_environment) && \
	hash=$$(printf '%s' "$$CHECK_EXTRACT_TCL" | cat $(CHECK_LAYOUT) scripts/via_resistance.tcl $$CHECK_RC_TCL - | sha256sum | cut -c1-64) && \
	if [ -s $(CHECK_SPEF) ] && [ "$$hash" = "$$(cat $(CHECK_SPEF).sha 2>/dev/null)" ]; then \
		echo "parasitics: $(CHECK_LAYOUT) and the extraction unchanged, $(CHECK_SPEF) kept"; \
	else \
		rm -f $(CHECK_SPEF) $(CHECK_SPEF).sha && \
		printf '%s\n' "$$CHECK_EXTRACT_TCL" > $(CHECK_WORK)/extract.tcl && \
		echo "parasitics: extracting $(CHECK_LAYOUT)" && \
		{ $(CHECK_PIN) $(CHECK_OPENROAD) -no_init -threads $(CHECK_THREADS) -exit $(CHECK_WORK)/extract.tcl \
			> $(CHECK_WORK)/extract.log 2>&1 || { tail -5 $(CHECK_WORK)/extract.log; exit 1; }; } && \
		mv $(CHECK_SPEF).part $(CHECK_SPEF) && echo $$hash > $(CHECK_SPEF).sha; \
	fi
else
	@echo "parasitics: $(CHECK_PARASITICS)"
endif

# Bad inputs
# Each check must fail on a copy of the layout spoilt by its generator in tests/cases/checks_bad_*,
# and with the line named here among its failures. The clock copy keeps every net, so the layout's
# own parasitics apply to it; the moved flops of the Gray copy need placement estimates.
BAD_CHECK_cells = cell-report
BAD_CHECK_clock = clock-report
BAD_CHECK_gray = gray-report
BAD_CHECK_spares = cell-report
BAD_CHECK_spareclock = clock-report
BAD_REPORT_cells = cell_report
BAD_REPORT_clock = clock_report
BAD_REPORT_gray = gray_report
BAD_REPORT_spares = cell_report
BAD_REPORT_spareclock = clock_report
BAD_PARASITICS_cells = placement
BAD_PARASITICS_clock = $(or $(CHECK_SPEF),placement)
BAD_PARASITICS_gray = placement
BAD_PARASITICS_spares = placement
BAD_PARASITICS_spareclock = $(or $(CHECK_SPEF),placement)
BAD_EXPECT_cells = FAIL SLVT share
BAD_EXPECT_clock = FAIL func/ss: core_clk insertion
BAD_EXPECT_gray = FAIL lane 2 write pointer: spread
BAD_EXPECT_spares = FAIL no spare cell in the DEF
BAD_EXPECT_spareclock = FAIL func/ss: 1 register or SRAM clock pins have no clock arrival

own-checks-bad:
	@failed=""; \
	for case in cells spares gray clock spareclock port; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks-bad-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: not shown failing:$$failed"; exit 1; fi; \
	echo "own-checks-bad: every check failed on its bad input"

own-checks-bad-clock own-checks-bad-spareclock: check-parasitics

# The port report on the layout as it is, with an output budget that no register can meet
own-checks-bad-port: check-parasitics $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/bad_port
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-report CHECK_WORK=$(CHECK_DIR)/bad_port \
		CHECK_FUNC_SDC=tests/cases/checks_bad_port/func.sdc > $(CHECK_DIR)/bad_port/make.log 2>&1; then \
		echo "own-checks-bad: port-report passed on the bad port input"; exit 1; \
	fi; \
	report=$(CHECK_DIR)/bad_port/port_report.txt; \
	if [ "$$(tail -1 $$report 2>/dev/null)" = "CHECK FAIL" ] && grep -q "^FAIL func SS: out_tvalid: setup slack" $$report; then \
		grep "^FAIL" $$report | sed 's/^/  /'; echo "own-checks-bad: port-report failed as it must"; \
	else \
		tail -5 $(CHECK_DIR)/bad_port/make.log; \
		echo "own-checks-bad: port-report stopped without the failure 'FAIL func SS: out_tvalid: setup slack'"; exit 1; \
	fi

own-checks-bad-cells own-checks-bad-spares own-checks-bad-clock own-checks-bad-spareclock own-checks-bad-gray: own-checks-bad-%: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/bad_$*
	@python3 tests/cases/checks_bad_$*/make_def.py $(CHECK_LAYOUT) $(CHECK_DIR)/bad_$*/$(CHECK_NAME)_$*.def
	@echo "own-checks-bad: $(BAD_CHECK_$*) on $(CHECK_DIR)/bad_$*/$(CHECK_NAME)_$*.def"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(BAD_CHECK_$*) CHECK_ODB= \
		CHECK_DEF=$(CHECK_DIR)/bad_$*/$(CHECK_NAME)_$*.def CHECK_WORK=$(CHECK_DIR)/bad_$* \
		CHECK_PARASITICS=$(BAD_PARASITICS_$*) > $(CHECK_DIR)/bad_$*/make.log 2>&1; then \
		echo "own-checks-bad: $(BAD_CHECK_$*) passed on the bad $* input"; exit 1; \
	fi; \
	report=$(CHECK_DIR)/bad_$*/$(BAD_REPORT_$*).txt; \
	if [ "$$(tail -1 $$report 2>/dev/null)" = "CHECK FAIL" ] && grep -q "^$(BAD_EXPECT_$*)" $$report; then \
		grep "^FAIL" $$report | sed 's/^/  /'; echo "own-checks-bad: $(BAD_CHECK_$*) failed as it must"; \
	else \
		tail -5 $(CHECK_DIR)/bad_$*/make.log; \
		echo "own-checks-bad: $(BAD_CHECK_$*) stopped without the failure '$(BAD_EXPECT_$*)'"; exit 1; \
	fi

# Static IR drop per rail with its map, and power by unit, from the whole sign-off run's folders
POWER_RUN ?= build/signoff/xru
.PHONY: power-report power-report-bad

power-report:
	python3 scripts/power_report.py $(POWER_RUN) --out $(CHECK_DIR)/power

power-report-bad:
	@rm -rf $(CHECK_DIR)/bad_power && python3 tests/cases/power_bad/make_bad.py $(POWER_RUN) $(CHECK_DIR)/bad_power/run
	@if python3 scripts/power_report.py $(CHECK_DIR)/bad_power/run --out $(CHECK_DIR)/bad_power/out \
		> $(CHECK_DIR)/bad_power/report.log 2>&1; then \
		echo "power-report-bad: the report passed on the bad input"; exit 1; \
	fi; \
	if grep -q "^$$(cat tests/cases/power_bad/expect.txt)" $(CHECK_DIR)/bad_power/report.log; then \
		echo "power-report-bad: $$(grep -m1 '^FAIL' $(CHECK_DIR)/bad_power/report.log)"; \
	else \
		tail -5 $(CHECK_DIR)/bad_power/report.log; echo "power-report-bad: failed without the expected line"; exit 1; \
	fi
