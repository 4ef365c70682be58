# xru on OpenROAD-flow-scripts, ASAP7

XRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export XRU_ROOT

export DESIGN_NAME = xru
export DESIGN_NICKNAME = xru
export PLATFORM = asap7

# Libraries
# LVT comes first, so flops and clock buffers default to it. SLVT serves critical paths, RVT the rest.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Flops without a scan twin stay barred after synthesis. The platform sets its own list with a plain
# assignment, so ours needs override.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*
export DONT_USE_CELLS

# Synthesis
export SYNTH_NETLIST_FILES ?= $(XRU_ROOT)/build/flow/synth/xru.v
export SDC_FILE = $(XRU_ROOT)/flow/xru.sdc

# Floorplan
# The first synthesis of the full RTL (run 2026-12-24-trial-placement) gave 15,531 um2 of cells.
# With 36,337 um2 of macro outlines, 62% needs 83,658 um2 of core. At 1.6 to 1 that is 365.9 by
# 228.7 um, which is 6,775 sites of 0.054 um by 847 rows of 0.27 um. The RTL with 8 tracker entries
# synthesizes to less, but the floorplan step sizes cells up, and its floorplan reads 62.0%.
export CORE_AREA = 2.16 2.16 368.01 230.85
export DIE_AREA = 0 0 370.17 233.01
# Columns of the floorplan, west to east (flow/floorplan.tcl)
export XRU_COLUMNS ?= context context write payload payload payload payload
export MACRO_PLACEMENT_TCL = $(XRU_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(XRU_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(XRU_ROOT)/flow/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(XRU_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XRU_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.66
export POST_DETAIL_PLACE_TCL = $(XRU_ROOT)/flow/place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree
# Strong SLVT buffers about every 100 um, skew held under 40 ps for the tree itself. The LVT tree of
# run 2026-12-24-trial-placement reached 415 ps at its far end, over the 380 ps limit. The trunk rules are set in
# cts_post.tcl, so the tree builder adds none of its own. Leaves of 64 flops spread over 40 um in
# the output stage gave 67.6 ps of clock slew at TT, over the 60 ps limit. With a sink slew cap of
# 60 ps, leaves of 44 flops whose buffers stood 80 um from the far ones still gave 61.5 ps there
# (run 2026-12-24-second-full-pass), so clusters are also held to 30 um and the cap to 50 ps, under
# the 55 ps that we keep at TT.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
	-root_buf BUFx24_ASAP7_75t_SL -distance_between_buffers 100 -max_skew 40 -apply_ndr none \
	-max_sink_slew 50 -sink_clustering_max_diameter 30
export PRE_CTS_TCL = $(XRU_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(XRU_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
# Signals stay on M1 to M7, and M8 and M9 carry only the power grid. M1 holds the cells' pins and
# rails, so the router starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = $(XRU_ROOT)/flow/route_eco.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(XRU_ROOT)/flow/final_pre.tcl

# Run
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1
