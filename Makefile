# Laburnum-XRU

include tools/tools.mk

# ---------------------------------------------------------------------------------------------
# Implementation: synth, floorplan, place, cts, grt, route, final, image
#
# Every stage keeps a stamp with the SHA-256 of its inputs and of the stage before it, and runs
# again only when that changes. Dates are never looked at.
# ---------------------------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
FILE_LIST ?= rtl/files.f
FUNC_SDC = constraints/func.sdc

NETLIST = $(BUILD)/synth/xru.v
RESULTS = $(BUILD)/results
STAMPS = $(BUILD)/stamps
IMAGE_STAGE ?= 6_final

ORFS = $(CPU_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD)) \
	RESULTS_DIR=$(abspath $(BUILD))/results LOG_DIR=$(abspath $(BUILD))/logs \
	REPORTS_DIR=$(abspath $(BUILD))/reports OBJECTS_DIR=$(abspath $(BUILD))/objects \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

FLOW_SETTINGS = flow/config.mk flow/xru.sdc flow/modes.tcl $(FUNC_SDC) constraints/shift.sdc tools/tools.mk
SYNTH_INPUTS = $(FILE_LIST) $(shell cat $(FILE_LIST) 2>/dev/null) $(FUNC_SDC) flow/xru.sdc tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_SETTINGS) flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/spares.tcl
CTS_INPUTS = $(FLOW_SETTINGS) $(wildcard flow/cts*.tcl)
ROUTE_INPUTS = $(FLOW_SETTINGS) $(wildcard flow/route*.tcl) flow/report.tcl
FINAL_INPUTS = $(FLOW_SETTINGS) flow/final_pre.tcl

# stage name, stage before, inputs, output, commands
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(if $(2),$(STAMPS)/$(2).sha) /dev/null; sha256sum $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).sha 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, $(4) kept"; \
	else \
		rm -f $(STAMPS)/$(1).sha && $(5) && echo $$hash > $(STAMPS)/$(1).sha; \
	fi
endef

# DEF of a stage's database, for pictures and early checks
write_def = mkdir -p $(BUILD)/logs && printf 'read_db %s\nwrite_def %s\n' $(abspath $(RESULTS))/$(1).odb $(abspath $(RESULTS))/$(1).def \
	> $(BUILD)/write_def.tcl && $(LAYOUT_RUN) $(BUILD)/write_def.tcl > $(BUILD)/logs/write_def_$(1).log

# Timing, area and clock report of a stage
report = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl REPORT_STAGE=$(1) \
	REPORT_DIR=$(abspath $(BUILD))/reports RUN_LOG_NAME_STEM=report_$(1) > /dev/null

.PHONY: synth floorplan place cts grt route final image maps connectivity clean

synth:
	$(call stage,synth,,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb, \
		mkdir -p $(BUILD)/synth $(BUILD)/logs && \
		$(SYNTH_RUN) $(FILE_LIST) $(FUNC_SDC) $(BUILD)/synth $(THREADS) > $(BUILD)/logs/synth.log 2>&1 && \
		$(ORFS) do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb, \
		$(ORFS) do-floorplan && $(call write_def,2_floorplan))

place: floorplan
	$(call stage,place,floorplan,$(PLACE_INPUTS),$(RESULTS)/3_place.odb, \
		$(ORFS) do-place && $(call write_def,3_place) && $(call report,3_place))

cts: place
	$(call stage,cts,place,$(CTS_INPUTS),$(RESULTS)/4_cts.odb, \
		$(ORFS) do-cts && $(call write_def,4_cts) && $(call report,4_cts))

grt: cts
	$(call stage,grt,cts,$(ROUTE_INPUTS),$(RESULTS)/5_1_grt.odb, \
		$(ORFS) do-5_1_grt && $(call report,5_1_grt))

route: grt
	$(call stage,route,grt,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb, \
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && $(call write_def,5_route) && \
		$(call report,5_route))

final: route
	$(call stage,final,route,$(FINAL_INPUTS),$(RESULTS)/6_final.gds, \
		$(ORFS) do-finish do-gds)

image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(RESULTS))/$(IMAGE_STAGE).def \
		IMAGE_PNG=$(abspath $(BUILD))/$(IMAGE_STAGE).png \
		$(CPU_PIN) openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	@echo "image: $(BUILD)/$(IMAGE_STAGE).png"

# Placement with the macros, clock tree and output stage, and the global route's overflow before and
# after its repairs, from the tree's DEF
MAP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef fakeram_256x64.lef fakeregfile_32x46.lef)

maps:
	python3 scripts/layout_map.py $(RESULTS)/4_cts.def --lef $(MAP_LEFS) --out $(BUILD)/placement.png
	python3 scripts/layout_map.py $(RESULTS)/4_cts.def --lef $(MAP_LEFS) \
		--overflow $(BUILD)/reports/congestion.rpt --out $(BUILD)/congestion.png
	python3 scripts/layout_map.py $(RESULTS)/4_cts.def --lef $(MAP_LEFS) \
		--overflow $(BUILD)/reports/congestion_post_recover_power.rpt --route-log $(BUILD)/logs/5_1_grt.log \
		--overflow-line '$(GRT_OVERFLOW_LINE)' --out $(BUILD)/congestion_final.png

# Signal bits between units, macros and ports of the synthesized netlist, as tables and as CSV
connectivity:
	python3 scripts/connectivity.py $(NETLIST) --out $(BUILD)/connectivity.rst --csv $(BUILD)/connectivity.csv

clean:
	rm -rf $(BUILD)
include verify.mk
include tests/sdf/sdf.mk
include handoff.mk
include flow/timing.mk
