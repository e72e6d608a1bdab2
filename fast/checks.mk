# ============================================================================
# checks.mk    Own checks of release 1.5, the 1.2 GHz grade
# ============================================================================

GRADE_CHECK_DIR  ?= $(GRADE_DIR)/checks3
GRADE_CLONE_LIST ?= fast/clones.rst
GRADE_LEF        ?= $(GRADE_VIEWS_DIR)/$(DESIGN_NAME).lef

# The period of clk comes from the grade's design description, in ns.
GRADE_PERIOD_NS := $(shell python3 -c 'import json; \
  print([clock["period_ns"] for clock in json.load(open("$(GRADE_DESIGN)"))["clocks"] if clock["port"] == "clk"][0])' \
  2>/dev/null)

# A check must not fall back to 943 ps where the description gives no period.
grade_period = test -n "$(GRADE_PERIOD_NS)" || { echo "FAIL  $(GRADE_DESIGN) gives no period for clk"; exit 1; }

.PHONY: fast-checks fast-check fast-check-fault fast-pin-groups fast-pin-groups-fault fast-pins fast-pins-fault \
        fast-spares-check fast-spares-check-fault fast-bump-check-fault

fast-spares-check fast-spares-check-fault: THREADS := $(CHECK_THREADS)

# ============================================================================
# Trailer and links-only timing
# ============================================================================

# The trailer check with +links at the grade's period on the grade's RTL, its
# synthesis and the final netlist: every kept record at 17 and 18 cycles, no
# dropped one at the port, the trailers marked and on time, with FORMAT at
# 0 to 3
GRADE_TRAILER := TRAILER_RTL_FILES="$(GRADE_RTL)" TRAILER_ARGS=+links CHECK_PERIOD_NS=$(GRADE_PERIOD_NS)

fast-check: $(GRADE_SRC)/patched $(GRADE_SYNTH) $(GRADE_FLOW_DIR)/final.odb
	@$(grade_period)
	@status=0; \
	$(MAKE) check-trailer-rtl check-trailer-eco $(GRADE_TRAILER) ECO_NETLIST=$(GRADE_SYNTH) \
	  CHECK_DIR=$(GRADE_DIR)/checks || status=1; \
	$(MAKE) check-trailer-eco $(GRADE_TRAILER) ECO_NETLIST=$(GRADE_FLOW_DIR)/final.v \
	  CHECK_DIR=$(GRADE_DIR)/checks_final || status=1; \
	exit $$status

# Release 1.4's three planted faults on copies of the grade's RTL, at the
# grade's period
fast-check-fault: RTL_FILES       := $(GRADE_RTL)
fast-check-fault: LINKS_RTL       := $(GRADE_RTL)
fast-check-fault: LINKS_SRC       := $(GRADE_SRC)
fast-check-fault: LINKS_CHECK_DIR := $(GRADE_CHECK_DIR)
fast-check-fault: CHECK_PERIOD_NS := $(GRADE_PERIOD_NS)
fast-check-fault: $(GRADE_SRC)/patched
	@$(grade_period)
	$(call links_fault,frame,s/(record_data\[0\] ? links_odd : links_even)/links_frame/,dropped seed [0-9a-f]+ of frame [0-9]+ reached the port,a drop that follows the linked frame)
	$(call links_fault,queue,s/(record_valid && !record_drop) || token_arrive/record_valid || token_arrive/,dropped seed [0-9a-f]+ of frame [0-9]+ reached the port,a dropped record that enters the queue)
	$(call links_fault,mark,s/trailer_links <= links_frame;/trailer_links <= 1'\''b0;/,expected the trailer of frame,an unmarked links-only trailer)

# ============================================================================
# Pins
# ============================================================================

# The grade's pin groups against release 1.2's abstract, and its pins against
# release 1.3's committed abstract. Both must fail against release 1.0's.
fast-pin-groups: $(GRADE_LEF)
	@python3 tests/checks/pin_groups.py views/$(DESIGN_NAME).lef $(GRADE_LEF)

fast-pin-groups-fault: $(GRADE_LEF)
	@mkdir -p $(GRADE_CHECK_DIR)
	@! python3 tests/checks/pin_groups.py tests/cases/release_1_0.lef $(GRADE_LEF) > $(GRADE_CHECK_DIR)/pin_groups_fault.txt
	@grep -q '^FAIL  config' $(GRADE_CHECK_DIR)/pin_groups_fault.txt
	@echo "ok    the pin group check fails against the release 1.0 abstract"

fast-pins: $(GRADE_LEF)
	@python3 tests/checks/lef_pins.py views/compact/$(DESIGN_NAME).lef $(GRADE_LEF)

fast-pins-fault: $(GRADE_LEF)
	@mkdir -p $(GRADE_CHECK_DIR)
	@! python3 tests/checks/lef_pins.py tests/cases/release_1_0.lef $(GRADE_LEF) > $(GRADE_CHECK_DIR)/pins_fault.txt
	@grep -q '^FAIL  [0-9]* pins differ' $(GRADE_CHECK_DIR)/pins_fault.txt
	@echo "ok    the pin comparison fails against the release 1.0 abstract"

# ============================================================================
# Spare cells
# ============================================================================

# The grade is a new base, so every spare must be unused and whole, and at
# least a third of the 59 spare flops must be on ungated clk leaves. The
# check must fail on a copy with a spare gate driving a port and one left
# free, and on the derivative's layout, whose spare flops are nearly all
# behind clock gates.
GRADE_FREE_SPARE_FLOPS := 20
fast-spares-check: $(GRADE_FLOW_DIR)/final.odb
	@mkdir -p $(GRADE_CHECK_DIR)
	@CHECKED_DB=$(GRADE_FLOW_DIR)/final.odb SPARE_LIST=$(GRADE_CHECK_DIR)/spares.txt SPARE_LIST_LEVEL=$(GRADE_TAG) \
	  SPARE_FREE_FLOPS=$(GRADE_FREE_SPARE_FLOPS) \
	  $(call route_script,tests/checks/spare_check.tcl,$(GRADE_CHECK_DIR)/spares.log) \
	  ; status=$$?; grep -E '^(ok|FAIL|      )' $(GRADE_CHECK_DIR)/spares.log; exit $$status

fast-spares-check-fault: $(GRADE_FLOW_DIR)/final.odb $(COMPACT_FLOW_DIR)/final.odb
	@mkdir -p $(GRADE_CHECK_DIR)
	@CHECKED_DB=$(GRADE_FLOW_DIR)/final.odb FAULT_DB=$(GRADE_CHECK_DIR)/spare_fault.odb \
	  $(call route_script,tests/checks/spare_fault.tcl,$(GRADE_CHECK_DIR)/spare_fault_make.log) \
	  || { tail -3 $(GRADE_CHECK_DIR)/spare_fault_make.log; exit 1; }
	@! CHECKED_DB=$(GRADE_CHECK_DIR)/spare_fault.odb \
	  $(call route_script,tests/checks/spare_check.tcl,$(GRADE_CHECK_DIR)/spare_fault.log)
	@grep -q '^FAIL  wiring' $(GRADE_CHECK_DIR)/spare_fault.log
	@grep -q '^FAIL  dont_touch' $(GRADE_CHECK_DIR)/spare_fault.log
	@echo "ok    the spare check fails on a spare gate driving link_valid and a spare left free"
	@! CHECKED_DB=$(COMPACT_FLOW_DIR)/final.odb SPARE_FREE_FLOPS=$(GRADE_FREE_SPARE_FLOPS) \
	  $(call route_script,tests/checks/spare_check.tcl,$(GRADE_CHECK_DIR)/spare_free_fault.log)
	@grep -q '^FAIL  ungated' $(GRADE_CHECK_DIR)/spare_free_fault.log
	@echo "ok    the spare check fails on the derivative's layout, with too few spare flops on ungated clk leaves"

# ============================================================================
# Supply points
# ============================================================================

# A copy of the grade's grid without the M9 straps of VDD under the first
# column of VDD bumps (x = 25 um), whose points then go. The table check of
# fast-bump-check must fail on it.
fast-bump-check-fault: $(GRADE_FLOW_DIR)/3_pdn.odb
	@mkdir -p $(GRADE_CHECK_DIR)
	@awk '/^ *- / { net = $$2 } \
	      net == "VDD" && / M9 [0-9]+ \+ SHAPE STRIPE / { \
	        for (field = 1; field < NF; field++) if ($$field == "(") break; \
	        if ($$(field + 1) > 17000 && $$(field + 1) < 33000) { dropped++; next } \
	      } \
	      { print } \
	      END { if (!dropped) exit 1 }' \
	  $(GRADE_FLOW_DIR)/3_pdn.def > $(GRADE_CHECK_DIR)/3_pdn_fault.def \
	  || { echo "FAIL  no M9 strap of VDD under the first column of bumps"; exit 1; }
	@! python3 compact/bump_points.py $(GRADE_CHECK_DIR)/3_pdn_fault.def --check signoff/$(GRADE_NAME).toml \
	  > $(GRADE_CHECK_DIR)/bump_check_fault.txt 2>&1
	@grep -q '^FAIL  the \[power\] table' $(GRADE_CHECK_DIR)/bump_check_fault.txt
	@echo "ok    the table check fails on the grid without the VDD straps under x = 25 um"

# ============================================================================
# Own checks of the level
# ============================================================================

# The project's own checks on the grade's netlists and database, with the
# grade's RTL, bench, constraints, period, utilization band, clone list and
# views. The idle ratio is measured with both FORMAT enables set, and the
# bench, its planted faults and the trial gate run at 833 ps too.
GRADE_CHECK_SETTINGS := CHECKED_FLOW=$(GRADE_FLOW_DIR) CHECKED_DESIGN=$(GRADE_DESIGN) CHECKED_SYNTH=$(GRADE_SYNTH) \
                        CHECK_DIR=$(GRADE_DIR)/checks LAYOUT_CHECK_DIR=$(GRADE_DIR)/checks2 \
                        REPORTS_DIR=$(GRADE_REPORTS) CHECK_SDC_DIR=$(GRADE_SDC_DIR) CHECK_PERIOD_NS=$(GRADE_PERIOD_NS) \
                        CLONE_STAGE=7_place CLONE_LIST=$(GRADE_CLONE_LIST) \
                        UTIL_STAGES="4_scan 5_gplace 7_place final" UTIL_TARGET=67.5 UTIL_MARGIN=2.0 IDLE_FORMAT=3 \
                        VIEW_LAYOUT=$(GRADE_FLOW_DIR)/final VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEW_SDC_DIR=$(GRADE_SDC_DIR)

# The clone list is renewed from placed timing at 833 ps, so the check fails
# where the grade has none rather than read release 1.1's.
fast-checks: $(GRADE_SRC)/patched $(GRADE_SYNTH) $(GRADE_FLOW_DIR)/final.odb
	@$(grade_period)
	@status=0; \
	test -f $(GRADE_CLONE_LIST) || { echo "FAIL  $(GRADE_CLONE_LIST) is missing"; status=1; }; \
	$(MAKE) -k checks layout-checks $(GRADE_CHECK_SETTINGS) RTL_FILES="$(GRADE_RTL)" || status=1; \
	$(COMPACT_CHECK_ENV) $(MAKE) -k check-views check-pin-plan $(GRADE_CHECK_SETTINGS) || status=1; \
	$(MAKE) -k fast-check fast-check-fault || status=1; \
	$(MAKE) -k fast-pin-groups fast-pin-groups-fault fast-pins fast-pins-fault fast-spares-check \
	  fast-spares-check-fault fast-bump-check fast-bump-check-fault fast-check-floorplan || status=1; \
	$(MAKE) -k fast-test fast-trial fast-trial-fault || status=1; \
	exit $$status
