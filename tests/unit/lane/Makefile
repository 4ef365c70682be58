# Lane unit testbench, run from the repository root

LANE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
LANE_SEED ?= 1

.PHONY: test-lane

test-lane:
	$(SIM) $(SIM_FLAGS) -f $(LANE_DIR)files.f --top tb_xru_lane --seed $(LANE_SEED)
