# Metal-only change 1 on the release 1.1 layout, included by the root Makefile
#
# The frozen sources stay as they are. Each patch in eco/eco1/ is applied, in name order, to a copy
# of the sources in $(ECO_SRC), and the copy's design.json names the copy's files.

ECO_BUILD ?= $(dir $(BUILD))eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO_COPIED = rtl tb model tests design.json

.PHONY: eco-src eco-bench eco-unit

# Patched copy of the sources
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@sed 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/rtl/files.f > $(ECO_SRC)/files.f
	@python3 eco/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_BUILD)/design.json
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Every testbench run on the patched copy, from inside the copy
eco-bench: eco-src
	XRU_TB_BUILD=$(abspath $(ECO_BUILD))/tb $(ECO_SRC)/tb/run_bench.sh $(TESTS)

# Unit testbenches of the patched copy
eco-unit: eco-src
	cd $(ECO_SRC) && $(SIM) $(SIM_FLAGS) -f tests/unit/merge/config.f --top tb_config

# ---------------------------------------------------------------------------------------------
# Metal-only stage on the release 1.1 layout
# ---------------------------------------------------------------------------------------------

ECO_RESULTS = $(ECO_BUILD)/results
ECO_PATCH = eco/eco1/patch.txt
# A gate's spare stands within this distance of its place. The patch's address compare needs more
# NOR2 and NAND2 than the clusters within 40 um of the configuration pins hold.
ECO_REACH_UM ?= 60
ECO_LAYERS ?= M2-M4
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_FLOW_RESULTS = $(RESULTS)

ECO_ORFS = $(CPU_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_BUILD)) \
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) LOG_DIR=$(abspath $(ECO_BUILD))/logs \
	REPORTS_DIR=$(abspath $(ECO_BUILD))/reports OBJECTS_DIR=$(abspath $(ECO_BUILD))/objects \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_BUILD))/synth/xru.v

# DEF of a database in another results folder: folder, stage
write_def_in = printf 'read_db %s\nwrite_def %s\n' $(abspath $(1))/$(2).odb $(abspath $(1))/$(2).def \
	> $(ECO_BUILD)/write_def.tcl && $(LAYOUT_RUN) $(ECO_BUILD)/write_def.tcl > $(ECO_BUILD)/logs/write_def_$(2).log

.PHONY: eco-synth eco-patch eco-layout eco-check eco

# Synthesis of the patched copy, with the script of the frozen design
eco-synth: eco-src
	$(call stage,eco1_synth,,$(ECO_SRC)/files.f $(shell cat $(ECO_SRC)/files.f 2>/dev/null) $(SYNTH_INPUTS),$(ECO_BUILD)/synth/xru.v, \
		mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs && \
		$(SYNTH_RUN) $(ECO_SRC)/files.f $(FUNC_SDC) $(ECO_BUILD)/synth $(THREADS) > $(ECO_BUILD)/logs/synth.log 2>&1)

# The patch from the two syntheses and the routed netlist. The committed patch must be the one
# that its generator makes from them.
eco-patch: eco-synth final
	$(call stage,eco1_patch,eco1_synth,eco/patch_netlist.py eco/netlist.py tools/eco_map.tcl $(NETLIST) $(ECO_FLOW_RESULTS)/6_final.v,$(ECO_BUILD)/patch.txt, \
		$(CPU_PIN) python3 eco/patch_netlist.py --old-synth $(NETLIST) --new-synth $(ECO_BUILD)/synth/xru.v \
			--routed $(ECO_FLOW_RESULTS)/6_final.v --lib-dir $(LIB_DIR) --map-command '$(ECO_MAP_RUN)' \
			--out $(ECO_BUILD)/patch.txt > $(ECO_BUILD)/logs/patch.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/patch.log; exit 1; })
	@grep '^patch:' $(ECO_BUILD)/logs/patch.log
	@diff -u $(ECO_PATCH) $(ECO_BUILD)/patch.txt || \
		{ echo "eco-patch: $(ECO_PATCH) is not what its generator makes; copy $(ECO_BUILD)/patch.txt over it"; exit 1; }

# The stage: spares connected, touched nets rerouted, then the flow's final report and GDS
eco-layout: eco-patch
	$(call stage,eco1_layout,eco1_patch,eco/metal_eco.tcl eco/eco.mk $(ECO_PATCH) $(ECO_FLOW_RESULTS)/6_final.odb $(FLOW_SETTINGS),$(ECO_RESULTS)/6_final.gds, \
		mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs $(ECO_BUILD)/reports && \
		ECO_START_ODB=$(abspath $(ECO_FLOW_RESULTS))/6_final.odb ECO_PATCH=$(ECO_PATCH) ECO_REACH_UM=$(ECO_REACH_UM) ECO_LAYERS=$(ECO_LAYERS) \
			ECO_OUT_DIR=$(abspath $(ECO_RESULTS)) $(LAYOUT_RUN) eco/metal_eco.tcl > $(ECO_BUILD)/logs/metal_eco.log 2>&1 && \
		cp $(ECO_FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
		cp $(ECO_FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
		cp $(ECO_FLOW_RESULTS)/spares.txt $(ECO_RESULTS)/spares.txt && \
		$(ECO_ORFS) do-6_report do-gds > $(ECO_BUILD)/logs/final.log 2>&1 && \
		$(call write_def_in,$(ECO_RESULTS),6_final))
	@grep '^metal_eco:' $(ECO_BUILD)/logs/metal_eco.log | grep -v 'nets to route again'

# The changed layout's logic against the patched RTL's synthesis
eco-check: eco-layout
	$(CPU_PIN) python3 eco/check_patch.py --old-synth $(NETLIST) --new-synth $(ECO_BUILD)/synth/xru.v \
		--routed $(ECO_FLOW_RESULTS)/6_final.v --changed $(ECO_RESULTS)/6_final.v --lib-dir $(LIB_DIR) \
		--patch $(ECO_PATCH)

eco: eco-check

# ---------------------------------------------------------------------------------------------
# Sign-off of the changed layout: the command, then every layout analysis of our own
# ---------------------------------------------------------------------------------------------

ECO_SIGNOFF = signoff run signoff/xru-eco1.toml
ECO_CHECKS = eco-own-checks eco-netcheck eco-sdf-align eco-power-report eco-timing

.PHONY: eco-signoff eco-signoff-ci $(ECO_CHECKS) eco-handoff

eco-signoff: eco
	@failed=""; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco-signoff: the command and every own analysis passed on the changed layout"

eco-own-checks:
	$(MAKE) --no-print-directory own-checks RESULTS=$(ECO_RESULTS) CHECK_DIR=$(ECO_BUILD)/checks

eco-netcheck:
	$(MAKE) --no-print-directory netcheck BUILD=$(ECO_BUILD) NETCHECK_TAG=eco1 EQUIV_FILE_LIST=$(ECO_SRC)/files.f \
		SCAN_USED_SPARES=$(ECO_RESULTS)/spares_used.txt

eco-sdf-align:
	$(MAKE) --no-print-directory sdf-align BUILD=$(ECO_BUILD) SDF_DIR=$(ECO_BUILD)/sdf

eco-power-report:
	$(MAKE) --no-print-directory power-report POWER_RUN=$(dir $(BUILD))signoff/xru-eco1 CHECK_DIR=$(ECO_BUILD)/checks

eco-handoff:
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD) HANDOFF_DIR=$(ECO_BUILD)/handoff

# Continuous integration: the patched copy's unit test and bench, with mutants
eco-signoff-ci: eco-src eco-unit
	$(ECO_SIGNOFF) -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_OUT)/ci-eco1

# ---------------------------------------------------------------------------------------------
# Bad inputs of the stage: each must stop it with the expected message
# ---------------------------------------------------------------------------------------------

ECO_BAD = $(ECO_BUILD)/bad
.PHONY: eco-bad eco-bad-reach eco-bad-logic eco-bad-used-spare

eco-bad: eco-bad-reach eco-bad-logic eco-bad-used-spare

# The chain trace told that the change's spare flip-flops take a clock, on release 1.1's netlist,
# where they are still tied: it must stop
eco-bad-used-spare:
	@rm -rf $(ECO_BAD)/used_spare && mkdir -p $(ECO_BAD)/used_spare
	@if python3 scripts/scan_shift.py $(ECO_FLOW_RESULTS)/6_final.v --out $(ECO_BAD)/used_spare \
		--used-spares $(ECO_RESULTS)/spares_used.txt > $(ECO_BAD)/used_spare/chains.log 2>&1; then \
		echo "eco-bad-used-spare: the trace passed tied spare flip-flops as clocked ones"; exit 1; \
	fi; \
	grep -m1 "used spare flop .*/CLK comes from .*tielo.*, not core_clk's tree" $(ECO_BAD)/used_spare/chains.log || \
		{ tail -3 $(ECO_BAD)/used_spare/chains.log; echo "eco-bad-used-spare: failed for another reason"; exit 1; }; \
	echo "eco-bad-used-spare: the trace failed as it must"

# No spare within 2 um of any gate
eco-bad-reach:
	@rm -rf $(ECO_BAD)/reach && mkdir -p $(ECO_BAD)/reach
	@if ECO_START_ODB=$(abspath $(ECO_FLOW_RESULTS))/6_final.odb ECO_PATCH=$(ECO_PATCH) ECO_REACH_UM=2 ECO_LAYERS=$(ECO_LAYERS) \
		ECO_OUT_DIR=$(abspath $(ECO_BAD))/reach $(LAYOUT_RUN) eco/metal_eco.tcl > $(ECO_BAD)/reach/metal_eco.log 2>&1; then \
		echo "eco-bad-reach: the stage ran with no spare in reach"; exit 1; \
	fi; \
	grep -m1 'metal_eco: no free spare' $(ECO_BAD)/reach/metal_eco.log || \
		{ tail -3 $(ECO_BAD)/reach/metal_eco.log; echo "eco-bad-reach: stopped for another reason"; exit 1; }; \
	echo "eco-bad-reach: the stage stopped as it must"

# The patch with one NAND2 swapped for a NOR2: the stage routes it, and the logic check must fail
eco-bad-logic:
	@rm -rf $(ECO_BAD)/logic && mkdir -p $(ECO_BAD)/logic
	@sed '0,/^gate \(eco1_g[0-9]*\) NAND2x1_ASAP7_75t_L/s//gate \1 NOR2x1_ASAP7_75t_L/' $(ECO_PATCH) > $(ECO_BAD)/logic/patch.txt
	@! cmp -s $(ECO_PATCH) $(ECO_BAD)/logic/patch.txt || { echo "eco-bad-logic: the patch has no NAND2 to swap"; exit 1; }
	@ECO_START_ODB=$(abspath $(ECO_FLOW_RESULTS))/6_final.odb ECO_PATCH=$(ECO_BAD)/logic/patch.txt ECO_REACH_UM=$(ECO_REACH_UM) \
		ECO_LAYERS=$(ECO_LAYERS) ECO_OUT_DIR=$(abspath $(ECO_BAD))/logic $(LAYOUT_RUN) eco/metal_eco.tcl \
		> $(ECO_BAD)/logic/metal_eco.log 2>&1 || { tail -3 $(ECO_BAD)/logic/metal_eco.log; echo "eco-bad-logic: the stage failed"; exit 1; }
	@NETLIST_DB=$(abspath $(ECO_BAD))/logic/6_1_fill.odb NETLIST_OUT=$(abspath $(ECO_BAD))/logic/6_1_fill.v \
		$(LAYOUT_RUN) $(EQUIV_WRITE_NETLIST) > $(ECO_BAD)/logic/netlist.log 2>&1
	@if $(CPU_PIN) python3 eco/check_patch.py --old-synth $(NETLIST) --new-synth $(ECO_BUILD)/synth/xru.v \
		--routed $(ECO_FLOW_RESULTS)/6_final.v --changed $(ECO_BAD)/logic/6_1_fill.v --lib-dir $(LIB_DIR) \
		--patch $(ECO_BAD)/logic/patch.txt > $(ECO_BAD)/logic/check.log 2>&1; then \
		echo "eco-bad-logic: the check passed a wrong patch"; exit 1; \
	fi; \
	grep -m1 'endpoints differ from the new synthesis' $(ECO_BAD)/logic/check.log || \
		{ tail -3 $(ECO_BAD)/logic/check.log; echo "eco-bad-logic: failed for another reason"; exit 1; }; \
	echo "eco-bad-logic: the check failed as it must"
