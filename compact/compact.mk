# ============================================================================
# compact.mk    Release 1.3, the compact derivative
# ============================================================================

# Release 1.2's function, from the ECO level's synthesis of the patched RTL,
# laid out anew on a smaller outline with spare cells. Releases 1.1 and 1.2
# stay as they are.

COMPACT_NAME      ?= $(DESIGN_NAME)_compact
COMPACT_TAG       ?= compact
COMPACT_DIR       ?= $(BUILD)/compact
COMPACT_FLOW_DIR  := $(COMPACT_DIR)/flow
COMPACT_LOG_DIR   := $(COMPACT_DIR)/logs
COMPACT_REPORTS   := $(COMPACT_FLOW_DIR)/reports
COMPACT_VIEWS_DIR := $(COMPACT_DIR)/views

# Release 1.2's RTL, design description and synthesis, unless a level that
# takes this flow names its own
COMPACT_SRC    ?= $(ECO_SRC)
COMPACT_RTL    ?= $(ECO_RTL)
COMPACT_SYNTH  ?= $(ECO_SYNTH)
COMPACT_DESIGN ?= eco/design.json

COMPACT_OUTLINE  := compact/outline.tcl
COMPACT_PIN_PLAN := compact/pin_plan.tcl
COMPACT_FILES    := $(COMPACT_OUTLINE) $(COMPACT_PIN_PLAN)

# The channel between the halves of each SRAM pair, and the placement density
# on the fuller core (see runs/010-compact.rst)
COMPACT_SRAM_CHANNEL  := 10.0
COMPACT_PLACE_DENSITY := 0.75

COMPACT_SETTINGS := OUTLINE=$(COMPACT_OUTLINE) PIN_PLAN=$(COMPACT_PIN_PLAN) \
                    SRAM_CHANNEL=$(COMPACT_SRAM_CHANNEL) PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) \
                    CTS_OPTIONS="$(COMPACT_CTS_OPTIONS)" SRAM_CLOCK_LEAVES=registers REPORTS_DIR=$(COMPACT_REPORTS) \
                    SYNTH_NETLIST=$(COMPACT_SYNTH)
COMPACT_LATE     := FAST_LIB_FILES="$(FAST_LIB_FILES)" CLOCK_TREE_BUILT=1

.PHONY: compact-floorplan compact-taps compact-pdn compact-scan compact-gplace compact-spares \
        compact-stitch compact-place compact-cts compact-route compact-eco compact-final compact-gds \
        compact-views compact-views-commit compact compact-picture compact-checks compact-signoff \
        compact-early compact-equiv compact-equiv-fault compact-check-floorplan compact-ci-flow

# ============================================================================
# Layout stages
# ============================================================================

# $(call compact_stage,TARGET,CHECKPOINT,PREVIOUS,SCRIPT,MORE SETTINGS)
define compact_stage
$(COMPACT_FLOW_DIR)/$(2).inputs: FORCE | $(3)
	$$(call hash_inputs,$(4) $(FLOW_COMMON) $(COMPACT_FILES) $(3),$(FLOW_SETTINGS) "$(COMPACT_SETTINGS)" "$(5)")

$(COMPACT_FLOW_DIR)/$(2).odb: $(COMPACT_FLOW_DIR)/$(2).inputs
	@mkdir -p $(COMPACT_REPORTS) $(COMPACT_LOG_DIR)
	@echo "== compact $(1)"
	@$(if $(filter %.odb,$(3)),INPUT_DB=$(3)) OUTPUT=$(COMPACT_FLOW_DIR)/$(2) $(COMPACT_SETTINGS) $(5) \
	  $$(call route_script,$(4),$(COMPACT_LOG_DIR)/$(2).log) || { tail -30 $(COMPACT_LOG_DIR)/$(2).log; exit 1; }
	@grep -E '^(outline|utilization|scan|stitch|macros|clock gates|antennas|fillers|eco|spares|pins):' \
	  $(COMPACT_LOG_DIR)/$(2).log || true

compact-$(1): $(COMPACT_FLOW_DIR)/$(2).odb
endef

$(eval $(call compact_stage,floorplan,1_floorplan,$(COMPACT_SYNTH),flow/floorplan.tcl))
$(eval $(call compact_stage,taps,2_taps,$(COMPACT_FLOW_DIR)/1_floorplan.odb,flow/taps.tcl))
# A trial grid may be named in COMPACT_PDN.
COMPACT_PDN ?= compact/pdn.tcl
$(eval $(call compact_stage,pdn,3_pdn,$(COMPACT_FLOW_DIR)/2_taps.odb,$(COMPACT_PDN)))
$(eval $(call compact_stage,scan,4_scan,$(COMPACT_FLOW_DIR)/3_pdn.odb,flow/scan.tcl))
$(eval $(call compact_stage,gplace,5_gplace,$(COMPACT_FLOW_DIR)/4_scan.odb,flow/gplace.tcl))
$(eval $(call compact_stage,spares,5_spares,$(COMPACT_FLOW_DIR)/5_gplace.odb,compact/spares.tcl))
$(eval $(call compact_stage,stitch,6_stitch,$(COMPACT_FLOW_DIR)/5_spares.odb,flow/stitch.tcl))
$(eval $(call compact_stage,place,7_place,$(COMPACT_FLOW_DIR)/6_stitch.odb,flow/place.tcl))
$(eval $(call compact_stage,cts,8_cts,$(COMPACT_FLOW_DIR)/7_place.odb,flow/cts.tcl,$(COMPACT_LATE)))
$(eval $(call compact_stage,route,9_route,$(COMPACT_FLOW_DIR)/8_cts.odb,flow/route.tcl,$(COMPACT_LATE)))
$(eval $(call compact_stage,eco,10_eco,$(COMPACT_FLOW_DIR)/9_route.odb,flow/eco.tcl,$(COMPACT_LATE)))
$(eval $(call compact_stage,final,final,$(COMPACT_FLOW_DIR)/10_eco.odb,flow/final.tcl,$(COMPACT_LATE)))

# ============================================================================
# GDS and views
# ============================================================================

$(COMPACT_FLOW_DIR)/gds.inputs: FORCE | $(COMPACT_FLOW_DIR)/final.odb
	$(call hash_inputs,$(COMPACT_FLOW_DIR)/final.def flow/gds.py $(CELL_GDS_FILES) $(KLAYOUT_TECH_FILE),"$(GDS_ALLOW_EMPTY)")

$(COMPACT_FLOW_DIR)/final.gds: $(COMPACT_FLOW_DIR)/gds.inputs
	@echo "== compact gds"
	@$(PYTHON_EXE) flow/gds.py $(DESIGN_NAME) $(COMPACT_FLOW_DIR)/final.def $@ > $(COMPACT_LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(COMPACT_LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(COMPACT_LOG_DIR)/gds.log

compact-gds: $(COMPACT_FLOW_DIR)/final.gds

# The views keep the macro name chirchiq_ltl: a top uses this block or the
# released one, never both.
COMPACT_VIEWS_FOLDER ?= views/compact
COMPACT_VIEWS_COMMIT := VIEWS_COMMIT="make $(COMPACT_TAG)-views-commit copies it into $(COMPACT_VIEWS_FOLDER)/."

compact-views: $(COMPACT_FLOW_DIR)/final.odb
	$(COMPACT_VIEWS_COMMIT) $(MAKE) views VIEW_LAYOUT=$(COMPACT_FLOW_DIR)/final VIEWS_DIR=$(COMPACT_VIEWS_DIR)

compact: compact-gds compact-views

# The derivative's abstract and models are committed to views/compact/, with
# the list of its spare cells that the spare check writes.
compact-views-commit: $(COMPACT_FLOW_DIR)/final.odb
	$(COMPACT_VIEWS_COMMIT) $(MAKE) views VIEW_LAYOUT=$(COMPACT_FLOW_DIR)/final VIEWS_DIR=$(COMPACT_VIEWS_DIR)
	$(MAKE) compact-spares-check
	@mkdir -p $(COMPACT_VIEWS_FOLDER)
	cp $(addprefix $(COMPACT_VIEWS_DIR)/$(DESIGN_NAME),.lef _ss.lib _ff.lib) $(COMPACT_CHECK_DIR)/spares.txt \
	  $(COMPACT_VIEWS_FOLDER)/

# The picture of the derivative, drawn as the releases' and kept as a copy of
# 128 colours for the README
COMPACT_PICTURE      ?= runs/layout-1.3.png
COMPACT_PICTURE_FULL := $(COMPACT_LOG_DIR)/picture_full.png

compact-picture: $(COMPACT_FLOW_DIR)/final.odb
	@mkdir -p $(COMPACT_LOG_DIR)
	@PICTURE_DEF=$(abspath $(COMPACT_FLOW_DIR)/final.def) PICTURE=$(abspath $(COMPACT_PICTURE_FULL)) \
	  $(call draw_script,flow/picture.tcl,$(COMPACT_LOG_DIR)/picture.log) \
	  || { tail -5 $(COMPACT_LOG_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(COMPACT_LOG_DIR)/picture.log
	@$(IMAGE_CONVERT) $(COMPACT_PICTURE_FULL) +dither -colors 128 PNG8:$(COMPACT_PICTURE)
	@echo "picture: $(COMPACT_PICTURE), $$(stat -c %s $(COMPACT_PICTURE)) bytes"

# ============================================================================
# Supply points
# ============================================================================

# The sign-off configuration's [power] table is generated from the grid. The
# check fails where the committed table is not that of the built grid, and
# must fail on the released grid, whose bumps and straps differ.
.PHONY: compact-bump-table compact-bump-check compact-bump-check-fault

compact-bump-table: $(COMPACT_FLOW_DIR)/3_pdn.odb
	python3 compact/bump_points.py $(COMPACT_FLOW_DIR)/3_pdn.def --write signoff/$(COMPACT_NAME).toml

compact-bump-check: $(COMPACT_FLOW_DIR)/3_pdn.odb
	@python3 compact/bump_points.py $(COMPACT_FLOW_DIR)/3_pdn.def --check signoff/$(COMPACT_NAME).toml

compact-bump-check-fault: $(FLOW_DIR)/3_pdn.odb
	@mkdir -p $(COMPACT_DIR)
	@! python3 compact/bump_points.py $(FLOW_DIR)/3_pdn.def --check signoff/$(COMPACT_NAME).toml \
	  > $(COMPACT_DIR)/bump_check_fault.txt 2>&1
	@grep -q '^FAIL  the \[power\] table' $(COMPACT_DIR)/bump_check_fault.txt
	@echo "ok    the table check fails against the released grid"

# ============================================================================
# Floorplan, scan, early sign-off and equivalence
# ============================================================================

COMPACT_CHECK_ENV := OUTLINE=$(COMPACT_OUTLINE) PIN_PLAN=$(COMPACT_PIN_PLAN) SRAM_CHANNEL=$(COMPACT_SRAM_CHANNEL)

# The floorplan and scan targets on the stitched layout, with the derivative's
# outline, channel and pin plan
compact-check-floorplan: $(COMPACT_FLOW_DIR)/6_stitch.odb
	@START_DEF=$(COMPACT_FLOW_DIR)/4_scan.def PLACED_DEF=$(COMPACT_FLOW_DIR)/6_stitch.def $(COMPACT_CHECK_ENV) \
	  $(call route_script,flow/check_floorplan.tcl,$(COMPACT_LOG_DIR)/check_floorplan.log) \
	  ; status=$$?; grep -E '^(ok|FAIL) ' $(COMPACT_LOG_DIR)/check_floorplan.log; exit $$status

compact-early: $(COMPACT_FLOW_DIR)/6_stitch.odb
	signoff run signoff/$(COMPACT_NAME).toml --early $(COMPACT_FLOW_DIR)/6_stitch.def --out $(BUILD)/signoff_$(COMPACT_TAG)_early

# The stitched netlist, spares included, against the patched RTL
COMPACT_EQUIV_NETLIST ?= $(COMPACT_FLOW_DIR)/6_stitch.v
COMPACT_EQUIV_LOG     ?= $(COMPACT_LOG_DIR)/equiv.log

compact-equiv: private SYNTH_DIR := $(patsubst %/,%,$(dir $(COMPACT_SYNTH)))
compact-equiv: private RTL_FILES := $(COMPACT_RTL)
compact-equiv: $(COMPACT_FLOW_DIR)/6_stitch.odb $(COMPACT_SRC)/patched
	@mkdir -p $(COMPACT_LOG_DIR)
	@echo "== equivalence of $(COMPACT_EQUIV_NETLIST) and the patched RTL"
	@$(call prove_equal,$(abspath $(COMPACT_EQUIV_NETLIST)),$(abspath $(COMPACT_EQUIV_LOG))) \
	  ; status=$$?; tail -1 $(abspath $(COMPACT_EQUIV_LOG)); exit $$status

# A copy of the stitched netlist in which one spare gate's tie net drives an
# input of a live gate of the link output in place of its own net. The proof
# must find the difference.
COMPACT_FAULT_DIR := $(COMPACT_DIR)/faults

compact-equiv-fault: $(COMPACT_FLOW_DIR)/6_stitch.odb
	@mkdir -p $(COMPACT_FAULT_DIR)
	@python3 compact/spare_fault.py $(COMPACT_FLOW_DIR)/6_stitch.v $(COMPACT_FAULT_DIR)/6_stitch_fault.v
	@! $(MAKE) --no-print-directory compact-equiv COMPACT_EQUIV_NETLIST=$(COMPACT_FAULT_DIR)/6_stitch_fault.v \
	  COMPACT_EQUIV_LOG=$(COMPACT_FAULT_DIR)/equiv_fault.log
	@$(call equiv_differs,link_valid,$(COMPACT_FAULT_DIR)/equiv_fault.log) \
	  || { echo "FAIL  the proof did not end on a difference at link_valid"; exit 1; }
	@echo "ok    the proof fails on the stitched netlist with a spare's tie net on a live input"

# The derivative's CI lane: flow through the scan stitch, the floorplan and
# scan check, the early sign-off, the supply table and the proof
compact-ci-flow: compact-stitch
	$(MAKE) compact-check-floorplan
	$(MAKE) compact-early
	$(MAKE) compact-bump-check
	$(MAKE) compact-equiv
	$(MAKE) compact-equiv-fault

# ============================================================================
# Own checks
# ============================================================================

COMPACT_CHECK_DIR := $(COMPACT_DIR)/checks3

# The spare cells of the final layout, listed for the release, and the check
# seen to fail on a copy with a spare gate driving a port and one left free
.PHONY: compact-spares-check compact-spares-check-fault compact-pin-groups compact-pin-groups-fault

compact-spares-check: $(COMPACT_FLOW_DIR)/final.odb
	@mkdir -p $(COMPACT_CHECK_DIR)
	@CHECKED_DB=$(COMPACT_FLOW_DIR)/final.odb SPARE_LIST=$(COMPACT_CHECK_DIR)/spares.txt \
	  $(if $(filter-out compact,$(COMPACT_TAG)),SPARE_LIST_LEVEL=$(COMPACT_TAG)) \
	  $(call route_script,tests/checks/spare_check.tcl,$(COMPACT_CHECK_DIR)/spares.log) \
	  ; status=$$?; grep -E '^(ok|FAIL|      )' $(COMPACT_CHECK_DIR)/spares.log; exit $$status

compact-spares-check-fault: $(COMPACT_FLOW_DIR)/final.odb
	@mkdir -p $(COMPACT_CHECK_DIR)
	@CHECKED_DB=$(COMPACT_FLOW_DIR)/final.odb FAULT_DB=$(COMPACT_CHECK_DIR)/spare_fault.odb \
	  $(call route_script,tests/checks/spare_fault.tcl,$(COMPACT_CHECK_DIR)/spare_fault_make.log) \
	  || { tail -3 $(COMPACT_CHECK_DIR)/spare_fault_make.log; exit 1; }
	@! CHECKED_DB=$(COMPACT_CHECK_DIR)/spare_fault.odb \
	  $(call route_script,tests/checks/spare_check.tcl,$(COMPACT_CHECK_DIR)/spare_fault.log)
	@grep -q '^FAIL  wiring' $(COMPACT_CHECK_DIR)/spare_fault.log
	@grep -q '^FAIL  dont_touch' $(COMPACT_CHECK_DIR)/spare_fault.log
	@echo "ok    the spare check fails on a spare gate driving link_valid and a spare left free"

# The derivative's pin groups against release 1.2's abstract: same edge,
# order and pitch, moved by whole tracks, every pin on the die. The check
# must fail against release 1.0's abstract, whose buses run out of order.
COMPACT_LEF ?= $(COMPACT_VIEWS_DIR)/$(DESIGN_NAME).lef

compact-pin-groups: $(COMPACT_LEF)
	@python3 tests/checks/pin_groups.py views/$(DESIGN_NAME).lef $(COMPACT_LEF)

compact-pin-groups-fault: $(COMPACT_LEF)
	@! python3 tests/checks/pin_groups.py tests/cases/release_1_0.lef $(COMPACT_LEF) > $(COMPACT_DIR)/pin_groups_fault.txt
	@grep -q '^FAIL  config' $(COMPACT_DIR)/pin_groups_fault.txt
	@echo "ok    the pin group check fails against the release 1.0 abstract"

# The project's own checks on the derivative's netlists and database, with
# the patched RTL and bench, as for the ECO level
COMPACT_CHECK_SETTINGS := CHECKED_FLOW=$(COMPACT_FLOW_DIR) CHECKED_DESIGN=$(COMPACT_DESIGN) CHECKED_SYNTH=$(COMPACT_SYNTH) \
                          CHECK_DIR=$(COMPACT_DIR)/checks LAYOUT_CHECK_DIR=$(COMPACT_DIR)/checks2 \
                          REPORTS_DIR=$(COMPACT_REPORTS) CLONE_STAGE=7_place UTIL_STAGES="4_scan 5_gplace 7_place final" \
                          UTIL_TARGET=67.4 VIEW_LAYOUT=$(COMPACT_FLOW_DIR)/final VIEWS_DIR=$(COMPACT_VIEWS_DIR)

# Plusargs of the trailer check on the final netlist, for a level with more
# than release 1.2's function
COMPACT_TRAILER_ARGS ?=

compact-checks: $(COMPACT_FLOW_DIR)/final.odb
	@status=0; \
	$(MAKE) -k checks layout-checks $(COMPACT_CHECK_SETTINGS) RTL_FILES="$(COMPACT_RTL)" || status=1; \
	$(COMPACT_CHECK_ENV) $(MAKE) -k check-views check-pin-plan $(COMPACT_CHECK_SETTINGS) || status=1; \
	$(MAKE) check-trailer-eco ECO_NETLIST=$(COMPACT_FLOW_DIR)/final.v CHECK_DIR=$(COMPACT_DIR)/checks_final \
	  $(if $(COMPACT_TRAILER_ARGS),TRAILER_ARGS=$(COMPACT_TRAILER_ARGS)) || status=1; \
	$(MAKE) -k compact-pin-groups compact-pin-groups-fault compact-bump-check compact-bump-check-fault \
	  compact-check-floorplan compact-spares-check compact-spares-check-fault || status=1; \
	exit $$status

compact-signoff: compact-gds compact-views
	@status=0; \
	signoff run signoff/$(COMPACT_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(COMPACT_NAME) \
	  || status=1; \
	$(MAKE) compact-checks || status=1; \
	exit $$status

# Further draws of the sign-off DRC on the derivative's GDS, each with its own
# seed and folder, and the windows that they and the whole run cover together
COMPACT_DRC_THREADS ?= $(THREADS)

# Sign-off reports 352 windows on this die; a grid of 22 by 16 is the one on
# which every drawn window falls on one square.
COMPACT_DRC_GRID := 22x16
COMPACT_DRC_SEEDS   ?= $(DRC_SEEDS)
COMPACT_DRC_FOLDERS := $(BUILD)/signoff/$(COMPACT_NAME) \
                       $(foreach seed,$(COMPACT_DRC_SEEDS),$(BUILD)/signoff_$(COMPACT_TAG)_drc_s$(seed))

.PHONY: compact-drc-draws compact-drc-windows

compact-drc-draws: $(COMPACT_FLOW_DIR)/final.gds
	@mkdir -p $(COMPACT_LOG_DIR)
	@for seed in $(COMPACT_DRC_SEEDS); do \
	  signoff run signoff/$(COMPACT_NAME).toml --only drc --seed $$seed -j $(COMPACT_DRC_THREADS) \
	    --out $(BUILD)/signoff_$(COMPACT_TAG)_drc_s$$seed > $(COMPACT_LOG_DIR)/drc_s$$seed.log 2>&1; \
	  tail -1 $(COMPACT_LOG_DIR)/drc_s$$seed.log; \
	done
	$(MAKE) compact-drc-windows

compact-drc-windows:
	$(MAKE) drc-windows CHECKED_FLOW=$(COMPACT_FLOW_DIR) DRC_FOLDERS="$(COMPACT_DRC_FOLDERS)" \
	  DRC_GRID_OPTION="--grid $(COMPACT_DRC_GRID)"
