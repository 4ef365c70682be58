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

# Simulation: poppy, four-state, exit 1 on a failed assertion
SIM_TOOL = poppy
SIM_RUN = $(CPU_PIN) $(SIM_TOOL) sim

# Equivalence: eqcheck, with a job file
EQUIV_TOOL = eqcheck
EQUIV_RUN = $(CPU_PIN) $(EQUIV_TOOL) --config

# Unit testbenches: the same simulator, with the file list and top given by each fragment
SIM = $(SIM_RUN)
SIM_FLAGS =
