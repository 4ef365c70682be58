# Sign-off view of a routed database, by flow/signoff_view.tcl (report only)

ifndef OPENROAD_EXE
include tools/tools.mk
endif
FLOW_HOME ?= /opt/orfs/flow

VIEW_ODB ?= build/flow/results/6_final.odb
VIEW_SPEF_DIR ?= build/signoff/xru/parasitics
VIEW_SPEF_SS ?= $(VIEW_SPEF_DIR)/SS.spef
VIEW_SPEF_TT ?= $(VIEW_SPEF_DIR)/TT.spef
VIEW_SPEF_FF ?= $(VIEW_SPEF_DIR)/FF.spef
VIEW_DIR ?= build/signoff_view
VIEW_NAME = $(notdir $(basename $(VIEW_ODB)))

# Kit libraries as the flow names them
VIEW_ORFS = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk
VIEW_KIT = WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS

.PHONY: signoff-view signoff-view-bad

# The database is only read, so a released one stays as it is. The timer settings of the tools
# (TIMING_VIEW_SETUP) come first, so that the router's timer reads gates as the sign-off's does.
signoff-view:
	@mkdir -p $(VIEW_DIR)
	@$(VIEW_ORFS) $(addprefix print-,$(VIEW_KIT)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $(VIEW_DIR)/kit.sh
	@test -s "$(TIMING_VIEW_SETUP)" || { echo "signoff-view: the timer settings TIMING_VIEW_SETUP ($(TIMING_VIEW_SETUP)) are missing"; exit 1; }
	@printf 'read_db %s\nsource %s\nsource %s\n' $(abspath $(VIEW_ODB)) $(TIMING_VIEW_SETUP) $(CURDIR)/flow/signoff_view.tcl > $(VIEW_DIR)/$(VIEW_NAME).tcl
	@. $(abspath $(VIEW_DIR))/kit.sh && export XRU_ROOT=$(CURDIR) && failed=0 && \
	for corner in SS TT FF; do \
		log=$(VIEW_DIR)/$(VIEW_NAME)_$$corner.log; \
		case $$corner in SS) spef=$(abspath $(VIEW_SPEF_SS));; TT) spef=$(abspath $(VIEW_SPEF_TT));; FF) spef=$(abspath $(VIEW_SPEF_FF));; esac; \
		SIGNOFF_VIEW_CORNER=$$corner SIGNOFF_VIEW_SPEF=$$spef $(LAYOUT_RUN) $(VIEW_DIR)/$(VIEW_NAME).tcl > $$log 2>&1; status=$$?; \
		grep '^signoff_view:' $$log; \
		if [ $$status -ne 0 ] || ! grep -q "^signoff_view: shift  $$corner     hold" $$log; then \
			grep -i 'error' $$log | tail -3; echo "signoff-view: $$corner failed (log $$log)"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# The same with the TT parasitics missing, which must stop the view
signoff-view-bad:
	@mkdir -p $(VIEW_DIR)/bad
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-view VIEW_DIR=$(VIEW_DIR)/bad \
		VIEW_SPEF_TT=$(VIEW_DIR)/bad/missing_TT.spef > $(VIEW_DIR)/bad.log 2>&1; then \
		echo "signoff-view-bad: the view ran without TT parasitics"; exit 1; \
	fi; \
	if grep -q 'signoff_view: SIGNOFF_VIEW_SPEF of TT: .* is missing or empty' $(VIEW_DIR)/bad.log; then \
		grep 'signoff_view: SIGNOFF_VIEW_SPEF of TT' $(VIEW_DIR)/bad.log | head -1; echo "signoff-view-bad: failed as it must"; \
	else \
		tail -5 $(VIEW_DIR)/bad.log; echo "signoff-view-bad: stopped without naming the missing TT parasitics"; exit 1; \
	fi

# The flow's final layout, timed as sign-off times it on our own extraction, which equals the
# sign-off's parasitics but for the SPEF's date line. The one SPEF serves every corner, as the
# sign-off's three do.
.PHONY: flow-timing

flow-timing:
	@$(MAKE) --no-print-directory check-parasitics CHECK_DEF=$(RESULTS)/6_final.def CHECK_DIR=$(dir $(BUILD))checks
	@$(MAKE) --no-print-directory signoff-view VIEW_ODB=$(RESULTS)/6_final.odb VIEW_DIR=$(dir $(BUILD))signoff_view/flow \
		$(foreach corner,SS TT FF,VIEW_SPEF_$(corner)=$(dir $(BUILD))checks/6_final.spef)
