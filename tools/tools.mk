# Tools of the flow, for the root Makefile

THREADS ?= 8
CPUS ?= 7-14
CPU_PIN = taskset -c $(CPUS)

# Synthesis: gatesyn, with tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS
SYNTH_TOOL = gatesyn
SYNTH_RUN = $(CPU_PIN) $(SYNTH_TOOL) tools/synth.tcl

# Place and route: laypnr, as the OpenROAD executable of the flow
OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_RUN = $(CPU_PIN) $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit
# Timer settings of laypnr's that the timing views take to read as the sign-off reads
TIMING_VIEW_SETUP = $(CURDIR)/tools/timing_view.tcl

# Simulation: poppy, four-state, exit 1 on a failed assertion
SIM_TOOL = poppy
SIM_RUN = $(CPU_PIN) $(SIM_TOOL) sim

# Equivalence: eqcheck, with a job file
EQUIV_TOOL = eqcheck
EQUIV_RUN = $(CPU_PIN) $(EQUIV_TOOL) --config

# Unit testbenches: the same simulator, with the file list and top given by each fragment
SIM = $(SIM_RUN)
SIM_FLAGS =

# SDF runs of a netlist: triple (min or max), scope, SDF file, violation file, start seed. The SRAM and
# clock gate models have no specify blocks, so they are timed at their pins. Timing checks only report.
SIM_SDF = --timescale-override 1ns/1ps -sdf_mtm $(1) -sdf $(1):$(2)=$(3) \
	-sdf_macro fakeram_256x128,fakeram_256x64,fakeregfile_32x46,ICGx2_ASAP7_75t_L \
	-sdf_port_wires -neg_tchk +no_notifier -tchk_report $(4) -initreg random:$(5)
SIM_SDF_COVERAGE = coverage: ([0-9]+) of ([0-9]+) annotatable instances fully annotated \(([0-9]+) partial, ([0-9]+) not
SIM_SDF_VIOLATIONS = timing checks \(report-only[^)]*\): ([0-9]+) violation

# The global route's overflow as the router's log ends the stage: gcell edges, then tracks. Without
# overflow the router prints no such line.
GRT_OVERFLOW_LINE = GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks

# Metal-only changes: maps a patch module onto the spare kinds, tools/eco_map.tcl IN.v OUT.v
ECO_MAP_RUN = $(SYNTH_TOOL) $(CURDIR)/tools/eco_map.tcl
