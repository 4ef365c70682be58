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
