# Equivalence of a netlist of xru with its RTL, for scripts/netcheck.mk

EQUIV_JOB = tools/equiv/xru.yaml
# Netlist copy: scan_out made internal, scan flops as plain flops behind a mux of D and SI
EQUIV_STRIP = python3 tools/equiv/prepare_netlist.py $(foreach lib,$(EQUIV_LIBS),$(if $(findstring _SEQ_,$(lib)),--lib $(lib)))
EQUIV_WRITE_NETLIST = tools/equiv/write_netlist.tcl

# Reference of the RTL, with the scan outputs taken off
EQUIV_REF = $(CPU_PIN) $(SYNTH_TOOL) ref --top xru --remove-port scan_out

# Liberty of the synthesis, at SS, and the SRAM views
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT, \
	$(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_32x46,$(EQUIV_LIB_DIR)/$(macro).lib)

# Kinds of reference findings that the job allows for; any other kind stops the run
EQUIV_FINDINGS = wire memory module file box warning x
