# Hand-off views of the final layout for the chip that takes xru as a block

ifndef OPENROAD_EXE
include tools/tools.mk
endif
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_ODB = $(BUILD)/results/6_final.odb
HANDOFF_GDS = $(BUILD)/results/6_final.gds

# Input and output ports whose model arcs are held against the block's own STA at each corner
HANDOFF_STA_PORTS = cfg_tdata[3] cfg_tvalid out_tready rx0_data[5] rx1_valid rx2_ctrl[1] rx3_data[100] \
	out_tdata[3] out_tvalid out_tuser[2] cfg_tready scan_out[0] scan_out[9]
HANDOFF_TOLERANCE ?= 2.0

# Raw resets and the bound of the block's constraints from each to its first synchroniser stage
HANDOFF_RESET_PORTS = core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3
HANDOFF_RESET_BOUND = 800

HANDOFF_VIEWS = xru.gds xru.lef xru_ss.lib xru_ff.lib xru.v xru_physical.v xru.spef \
	xru_func.sdc xru_shift.sdc xru_func_standalone.sdc xru_shift_standalone.sdc
HANDOFF_FILES = $(HANDOFF_VIEWS) handoff_check.txt

HANDOFF_SCRIPTS = scripts/handoff

.PHONY: handoff handoff-views handoff-check handoff-manifest handoff-bad $(addprefix handoff-bad-,$(HANDOFF_BAD_CASES))

# A manifest is written only after the check has passed on the views that it lists.
handoff: handoff-views
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-manifest

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# Kit files as the flow names them
$(HANDOFF_WORK)/flow.sh: flow/config.mk
	@mkdir -p $(HANDOFF_WORK)
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-SLOW_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $@.part
	@test $$(wc -l < $@.part) -eq 3 || { echo "handoff: kit files not found"; exit 1; }
	mv $@.part $@

# Abstract, netlists and parasitics, from one session of the router
# The stamp keeps the start time, so the views written after it count as newer.
$(HANDOFF_WORK)/views.done: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/views.tcl $(HANDOFF_WORK)/flow.sh
	@mkdir -p $(HANDOFF_DIR) && rm -f $@ && touch $@.start
	. $(abspath $(HANDOFF_WORK))/flow.sh && HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DIR=$(HANDOFF_DIR) \
		$(LAYOUT_RUN) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || { tail -5 $(HANDOFF_WORK)/views.log; exit 1; }
	mv $@.start $@

$(HANDOFF_DIR)/xru.v $(HANDOFF_DIR)/xru_physical.v $(HANDOFF_DIR)/xru.spef $(HANDOFF_WORK)/xru_edge.lef $(HANDOFF_WORK)/xru_shapes.lef $(HANDOFF_WORK)/grid_stripes.txt: $(HANDOFF_WORK)/views.done
	@test -s $@ || { echo "handoff: $@ not written, see $(HANDOFF_WORK)/views.log"; exit 1; }

$(HANDOFF_DIR)/xru.lef: $(HANDOFF_WORK)/xru_edge.lef $(HANDOFF_WORK)/xru_shapes.lef $(HANDOFF_WORK)/grid_stripes.txt $(HANDOFF_SCRIPTS)/lef_fixup.py
	python3 $(HANDOFF_SCRIPTS)/lef_fixup.py --abstract $(HANDOFF_WORK)/xru_edge.lef --shapes $(HANDOFF_WORK)/xru_shapes.lef \
		--stripes $(HANDOFF_WORK)/grid_stripes.txt --out $@

$(HANDOFF_DIR)/xru.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Constraints
# The copies keep the project's text. The standalone versions take at_mean_arrival's answers on this
# layout, measured with both corners and the hand-off SPEF, in place of the sign-off procedures.
handoff_layout = $(shell sha256sum $(HANDOFF_ODB) | cut -c1-16)

.SECONDARY: $(HANDOFF_WORK)/func_standalone.sdc $(HANDOFF_WORK)/shift_standalone.sdc

$(HANDOFF_WORK)/%_standalone.sdc: constraints/%.sdc $(HANDOFF_DIR)/xru.spef $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_WORK)/flow.sh
	. $(abspath $(HANDOFF_WORK))/flow.sh && HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/xru.spef HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_STANDALONE=$@.part \
		$(LAYOUT_RUN) $(HANDOFF_SCRIPTS)/sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	mv $@.part $@

$(HANDOFF_DIR)/xru_%.sdc: constraints/%.sdc $(HANDOFF_ODB)
	@mkdir -p $(HANDOFF_DIR)
	{ printf '# xru %s constraints as signed off, for the layout 6_final.odb of SHA-256 %s...\n' $* $(handoff_layout); \
	  printf '# They source /opt/signoff/sdc.tcl for at_mean_arrival; xru_%s_standalone.sdc needs no other file.\n\n' $*; \
	  cat $<; } > $@

$(HANDOFF_DIR)/xru_%_standalone.sdc: $(HANDOFF_WORK)/%_standalone.sdc
	{ printf '# xru %s constraints for the layout 6_final.odb of SHA-256 %s...\n' $* $(handoff_layout); \
	  printf '# The sign-off procedures are replaced by the reference pins that they chose on this layout.\n\n'; \
	  cat $<; } > $@

# Liberty models
# Each corner has a session of its own, or the FF model would carry the SS clock to output. The
# constraints drop set_driving_cell, which the model would add to every arc of the clock port. The
# same session applies it afterwards for a second report of the resets.
$(HANDOFF_WORK)/func_model.sdc: $(HANDOFF_WORK)/func_standalone.sdc
	grep -v '^set_driving_cell ' $< > $@
	@test $$(grep -c '^set_driving_cell ' $<) -eq 1 || { echo "handoff: expected one set_driving_cell in $<"; exit 1; }

$(HANDOFF_WORK)/func_driver.sdc: $(HANDOFF_WORK)/func_standalone.sdc
	@test $$(grep -c '^set_driving_cell ' $<) -eq 1 || { echo "handoff: expected one set_driving_cell in $<"; exit 1; }
	grep '^set_driving_cell ' $< > $@

HANDOFF_LIBS_ss = $$SLOW_LIB_FILES
HANDOFF_LIBS_ff = $$FAST_LIB_FILES

$(HANDOFF_DIR)/xru_%.lib: $(HANDOFF_WORK)/func_model.sdc $(HANDOFF_WORK)/func_driver.sdc $(HANDOFF_DIR)/xru.spef \
		$(HANDOFF_SCRIPTS)/model.tcl $(HANDOFF_WORK)/flow.sh
	. $(abspath $(HANDOFF_WORK))/flow.sh && HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/xru.spef \
		HANDOFF_DRIVER_SDC=$(HANDOFF_WORK)/func_driver.sdc \
		HANDOFF_LIBERTY=$@.part HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_STA_PORTS='$(HANDOFF_STA_PORTS)' HANDOFF_RESET_PORTS='$(HANDOFF_RESET_PORTS)' \
		$(LAYOUT_RUN) $(HANDOFF_SCRIPTS)/model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	mv $@.part $@

# Ports of every view, and both models against STA
# HANDOFF_CHECK_LEF, HANDOFF_CHECK_LIB_SS, HANDOFF_CHECK_LIB_FF, HANDOFF_CHECK_NETLIST,
# HANDOFF_CHECK_RESET_SS and HANDOFF_CHECK_DRIVEN_SS put other files in place of the hand-off's, and
# HANDOFF_CHECK_REPORT the report elsewhere.
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/xru.lef
HANDOFF_CHECK_LIB_SS ?= $(HANDOFF_DIR)/xru_ss.lib
HANDOFF_CHECK_LIB_FF ?= $(HANDOFF_DIR)/xru_ff.lib
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_DIR)/xru.v
HANDOFF_CHECK_RESET_SS ?= $(HANDOFF_WORK)/reset_ss.rpt
HANDOFF_CHECK_DRIVEN_SS ?= $(HANDOFF_WORK)/reset_driven_ss.rpt
HANDOFF_CHECK_REPORT ?= $(HANDOFF_DIR)/handoff_check.txt

handoff-check: handoff-views
	python3 $(HANDOFF_SCRIPTS)/check_handoff.py --lef $(HANDOFF_CHECK_LEF) \
		--liberty $(HANDOFF_CHECK_LIB_SS) --liberty $(HANDOFF_CHECK_LIB_FF) \
		--netlist $(HANDOFF_CHECK_NETLIST) --physical-netlist $(HANDOFF_DIR)/xru_physical.v --physical-cells $(HANDOFF_WORK)/physical_cells.txt \
		--sta $(HANDOFF_WORK)/sta_ss.rpt --sta $(HANDOFF_WORK)/sta_ff.rpt \
		--reset $(HANDOFF_CHECK_RESET_SS) --reset $(HANDOFF_WORK)/reset_ff.rpt --reset-ports '$(HANDOFF_RESET_PORTS)' \
		--driven-reset $(HANDOFF_CHECK_DRIVEN_SS) --driven-reset $(HANDOFF_WORK)/reset_driven_ff.rpt \
		--driver-sdc $(HANDOFF_WORK)/func_driver.sdc \
		--reset-bound $(HANDOFF_RESET_BOUND) --sdc $(HANDOFF_WORK)/func_model.sdc --tolerance $(HANDOFF_TOLERANCE) \
		--report $(HANDOFF_CHECK_REPORT)

# Manifest
handoff-manifest:
	@cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES); do test -f $$file || { echo "handoff: $$file missing"; exit 1; }; done
	@cd $(HANDOFF_DIR) && { \
		printf '# xru hand-off, layout 6_final.odb of SHA-256 %s\n' "$$(sha256sum $(abspath $(HANDOFF_ODB)) | cut -c1-64)"; \
		printf '# %-26s %12s  %s\n' file bytes sha256; \
		for file in $(HANDOFF_FILES); do \
			printf '%-28s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
		done; } > MANIFEST.txt.part && mv MANIFEST.txt.part MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# Bad inputs
# The check must fail on each spoilt copy, with every line of the case's expect.txt among its failures.
HANDOFF_BAD_CASES = lef abstract netlist timing timing_ff reset reset_driven
HANDOFF_BAD_FILE_lef = $(HANDOFF_DIR)/xru.lef
HANDOFF_BAD_FILE_abstract = $(HANDOFF_DIR)/xru.lef
HANDOFF_BAD_FILE_netlist = $(HANDOFF_DIR)/xru.v
HANDOFF_BAD_FILE_timing = $(HANDOFF_DIR)/xru_ss.lib
HANDOFF_BAD_FILE_timing_ff = $(HANDOFF_DIR)/xru_ff.lib
HANDOFF_BAD_FILE_reset = $(HANDOFF_WORK)/reset_ss.rpt
HANDOFF_BAD_FILE_reset_driven = $(HANDOFF_WORK)/reset_driven_ss.rpt
HANDOFF_BAD_ARGS_lef = HANDOFF_CHECK_LEF=$(HANDOFF_WORK)/bad_lef/xru.lef
HANDOFF_BAD_ARGS_abstract = HANDOFF_CHECK_LEF=$(HANDOFF_WORK)/bad_abstract/xru.lef
HANDOFF_BAD_ARGS_netlist = HANDOFF_CHECK_NETLIST=$(HANDOFF_WORK)/bad_netlist/xru.v
HANDOFF_BAD_ARGS_timing = HANDOFF_CHECK_LIB_SS=$(HANDOFF_WORK)/bad_timing/xru_ss.lib
HANDOFF_BAD_ARGS_timing_ff = HANDOFF_CHECK_LIB_FF=$(HANDOFF_WORK)/bad_timing_ff/xru_ff.lib
HANDOFF_BAD_ARGS_reset = HANDOFF_CHECK_RESET_SS=$(HANDOFF_WORK)/bad_reset/reset_ss.rpt
HANDOFF_BAD_ARGS_reset_driven = HANDOFF_CHECK_DRIVEN_SS=$(HANDOFF_WORK)/bad_reset_driven/reset_driven_ss.rpt

handoff-bad:
	@failed=""; \
	for case in $(HANDOFF_BAD_CASES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-bad-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-bad: not shown failing:$$failed"; exit 1; fi; \
	echo "handoff-bad: the check failed on every bad input"

$(addprefix handoff-bad-,$(HANDOFF_BAD_CASES)): handoff-bad-%: handoff-views
	@mkdir -p $(HANDOFF_WORK)/bad_$*
	@python3 tests/cases/handoff_bad_$*/make_bad.py $(HANDOFF_BAD_FILE_$*) $(HANDOFF_WORK)/bad_$*/$(notdir $(HANDOFF_BAD_FILE_$*))
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check $(HANDOFF_BAD_ARGS_$*) \
		HANDOFF_CHECK_REPORT=$(HANDOFF_WORK)/bad_$*/handoff_check.txt > $(HANDOFF_WORK)/bad_$*/make.log 2>&1; then \
		echo "handoff-bad: the check passed on the bad $* input"; exit 1; \
	fi; \
	report=$(HANDOFF_WORK)/bad_$*/handoff_check.txt; \
	missing=""; \
	while IFS= read -r line; do \
		grep '^FAIL' $$report 2>/dev/null | grep -qF -- "$$line" || missing="$$missing [$$line]"; \
	done < tests/cases/handoff_bad_$*/expect.txt; \
	if [ "$$(tail -1 $$report 2>/dev/null)" = "CHECK FAIL" ] && [ -z "$$missing" ]; then \
		grep '^FAIL' $$report | sed 's/^/  /'; echo "handoff-bad: $* failed as it must"; \
	else \
		tail -5 $(HANDOFF_WORK)/bad_$*/make.log; echo "handoff-bad: $* stopped without$$missing"; exit 1; \
	fi
