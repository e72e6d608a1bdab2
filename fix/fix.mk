# ============================================================================
# fix.mk    Release 1.6, the grade with the control port's reset fix
# ============================================================================

# The grade's flow and checks run again with fix/rtl.patch after release
# 1.4's patches, in a build folder of their own. Each target fix-NAME is the
# grade's target fast-NAME with the settings below.
#
# The correction is now part of rtl/cfg_port.sv, and the grade's own flow
# builds this layout, so neither this file nor fix/rtl.patch is in the build
# or CI. They ran, included from the Makefile, up to commit af5624e.

FIX_NAME    := $(DESIGN_NAME)_fast_fix
FIX_DIR     := $(BUILD)/fix
FIX_PATCHES := eco/rtl.patch eco/tb.patch links/rtl.patch links/tb.patch fix/rtl.patch

# The DRC draws go on to seed 19, because seeds 2 to 11 left 20 signal pins
# in windows that no draw checked.
FIX_DRC_SEEDS := $(DRC_SEEDS) 10 11 12 13 14 15 16 17 18 19

FIX_SETTINGS := GRADE_NAME=$(FIX_NAME) GRADE_TAG=fix GRADE_DIR=$(FIX_DIR) GRADE_DESIGN=fix/design.json \
                GRADE_PATCHES="$(FIX_PATCHES)" GRADE_PICTURE=runs/layout-1.6.png GRADE_DRC_SEEDS="$(FIX_DRC_SEEDS)"

FIX_TARGETS := src synth test floorplan taps pdn scan gplace spares spare-clocks stitch place cts route eco \
               final gds views views-commit picture bump-check bump-check-fault check-floorplan early equiv \
               equiv-fault ci-flow trial trial-fault check check-fault pin-groups pins spares-check drc-draws \
               drc-windows

.PHONY: fix $(addprefix fix-,$(FIX_TARGETS))

$(addprefix fix-,$(FIX_TARGETS)): fix-%:
	$(MAKE) --no-print-directory fast-$* $(FIX_SETTINGS)

fix: fix-gds fix-views

# The grade's own checks, then the reset checks below
fix-checks:
	@status=0; \
	$(MAKE) --no-print-directory fast-checks $(FIX_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory fix-reset-checks FIX_NETLISTS="synth final" || status=1; \
	exit $$status

fix-signoff:
	@status=0; \
	$(MAKE) --no-print-directory fast-signoff $(FIX_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory fix-reset-checks FIX_NETLISTS="synth final" || status=1; \
	exit $$status

.PHONY: fix-checks fix-signoff fix-reset-checks fix-reset-core-fault fix-both-resets fix-both-resets-fault

# ============================================================================
# Reset from any start
# ============================================================================

# The start-state check and the four-state core reset on the fixed RTL and
# on the netlists named in FIX_NETLISTS, at the grade's period, and both
# checks on release 1.5's RTL or synthesis, where they must fail. A
# netlist's start-state run keeps one random seed, since a netlist's random
# start runs at the simulator's plain pace (about five minutes).
FIX_RTL       = $(addprefix $(FIX_DIR)/src/,$(RTL_FILES))
FIX_NETLISTS ?= synth
FIX_PERIOD_NS := $(shell python3 -c 'import json; \
  print([clock["period_ns"] for clock in json.load(open("fix/design.json"))["clocks"] if clock["port"] == "clk"][0])' \
  2>/dev/null)
FIX_CHECKS    = CHECK_DIR=$(FIX_DIR)/checks_reset CHECKED_SYNTH=$(FIX_DIR)/synth/$(DESIGN_NAME).v \
                CHECKED_FLOW=$(FIX_DIR)/flow CHECK_PERIOD_NS=$(FIX_PERIOD_NS)

fix-reset-checks: fix-src
	@test -n "$(FIX_PERIOD_NS)" || { echo "FAIL  fix/design.json gives no period for clk"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory check-start-state-rtl check-reset-core-rtl $(FIX_CHECKS) \
	  RTL_FILES="$(FIX_RTL)" || status=1; \
	for netlist in $(FIX_NETLISTS); do \
	  $(MAKE) --no-print-directory check-start-state-$$netlist check-reset-core-$$netlist $(FIX_CHECKS) \
	    START_SEEDS=1 || status=1; \
	done; \
	$(MAKE) --no-print-directory check-start-state-fault $(FIX_CHECKS) || status=1; \
	$(MAKE) --no-print-directory fix-reset-core-fault || status=1; \
	$(MAKE) --no-print-directory fix-both-resets || status=1; \
	$(MAKE) --no-print-directory fix-both-resets-fault || status=1; \
	exit $$status

# Release 1.5's synthesis keeps its control side unknown after rst_n alone
# from an unknown start, so the four-state core reset must fail on it.
fix-reset-core-fault: $(GRADE_SYNTH)
	@! $(MAKE) --no-print-directory check-reset-core-synth CHECKED_SYNTH=$(GRADE_SYNTH) \
	  CHECK_DIR=$(FIX_DIR)/checks_reset_fault CHECK_PERIOD_NS=$(FIX_PERIOD_NS) > /dev/null 2>&1
	@grep -q '^RESET ERROR.*cfg_ack is unknown' $(FIX_DIR)/checks_reset_fault/reset_core_synth/run.log \
	  || { echo "FAIL  the four-state core reset did not find cfg_ack unknown on release 1.5's synthesis"; exit 1; }
	@echo "ok    the four-state core reset fails on release 1.5's synthesis, cfg_ack unknown"

# The top's remedy for releases 1.1 to 1.5: rst_n and cfg_rst_n asserted
# together from every start state, on release 1.1's RTL and on release
# 1.5's. Both must pass.
fix-both-resets: $(GRADE_SRC)/patched
	@status=0; \
	$(MAKE) --no-print-directory check-start-state-both-rtl CHECK_DIR=$(FIX_DIR)/checks_both_1.1 || status=1; \
	$(MAKE) --no-print-directory check-start-state-both-rtl CHECK_DIR=$(FIX_DIR)/checks_both_1.5 \
	  RTL_FILES="$(GRADE_RTL)" CHECK_PERIOD_NS=$(FIX_PERIOD_NS) || status=1; \
	exit $$status

# A copy of release 1.1's RTL whose control reset leaves the state machine
# as it was. Both resets together must then fail too.
FIX_BOTH_FAULT := $(FIX_DIR)/checks_both_fault

fix-both-resets-fault:
	@rm -rf $(FIX_BOTH_FAULT) && mkdir -p $(FIX_BOTH_FAULT)/src && cp -r rtl $(FIX_BOTH_FAULT)/src/
	@patch -s -p1 -d $(FIX_BOTH_FAULT)/src < tests/cases/control_reset_keeps_state.patch
	@! $(MAKE) --no-print-directory check-start-state-both-rtl CHECK_DIR=$(FIX_BOTH_FAULT) START_SEEDS= \
	  RTL_FILES="$(addprefix $(FIX_BOTH_FAULT)/src/,$(RTL_FILES))" > $(FIX_BOTH_FAULT)/make.log 2>&1
	@grep -qE '^START ERROR.*(stale acknowledge|lost write|reads)' $(FIX_BOTH_FAULT)/start_both_rtl/run.log \
	  || { echo "FAIL  both resets did not fail on a control reset that keeps the state machine"; exit 1; }
	@echo "ok    both resets fail on release 1.1's RTL with a control reset that keeps the state machine"
