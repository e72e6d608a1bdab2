# ============================================================================
# fast.mk    Release 1.5, the 1.2 GHz speed grade
# ============================================================================

# Release 1.4's function, from the twice-patched RTL with the grade's own
# timing patch, synthesized at 833 ps and laid out anew on the compact
# derivative's outline. Releases 1.1 to 1.4 stay as they are.

GRADE_NAME      ?= $(DESIGN_NAME)_fast
GRADE_TAG       ?= fast
GRADE_DESIGN    ?= fast/design.json
GRADE_DIR       ?= $(BUILD)/fast
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_FLOW_DIR  := $(GRADE_DIR)/flow
GRADE_LOG_DIR   := $(GRADE_DIR)/logs
GRADE_REPORTS   := $(GRADE_FLOW_DIR)/reports
GRADE_VIEWS_DIR := $(GRADE_DIR)/views

GRADE_SDC_DIR   := fast/constraints
GRADE_SDC_FILES := $(addprefix $(GRADE_SDC_DIR)/,flow.sdc func.sdc shift.sdc common.sdc)
GRADE_PATCHES   ?= eco/rtl.patch eco/tb.patch links/rtl.patch links/tb.patch $(wildcard fast/rtl.patch)
GRADE_RTL       := $(addprefix $(GRADE_SRC)/,$(call design_list,files))
GRADE_SYNTH     := $(GRADE_DIR)/synth/$(DESIGN_NAME).v

.PHONY: fast-src fast-synth fast-test

# ============================================================================
# Sources
# ============================================================================

# Release 1.2's and release 1.4's patches, then the grade's timing patch
$(GRADE_DIR)/src.inputs: FORCE
	$(call hash_inputs,$(GRADE_PATCHES) $(RTL_FILES) $(sort $(wildcard tb/*.sv)),)

$(GRADE_SRC)/patched: $(GRADE_DIR)/src.inputs
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@cp -r rtl tb $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

fast-src: $(GRADE_SRC)/patched

# Release 1.4's bench on the grade's sources at 833 ps, in the simulator and
# then in Verilator, and release 1.4's planted faults
fast-test: $(GRADE_SRC)/patched
	@status=0; \
	export BENCH_THREADS=$(SIM_THREADS) BENCH_DESIGN=$(GRADE_DESIGN) BENCH_CONFIG=signoff/$(GRADE_NAME).toml \
	  BENCH_FAULTS=links/bench_faults.txt BENCH_OUT=$(GRADE_DIR)/bench; \
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' BENCH_SIMULATOR_LINES='$(BENCH_SIMULATOR_LINES)' \
	  bash tests/run_bench.sh || status=1; \
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' BENCH_SIMULATOR_LINES='$(BENCH_SIMULATOR_LINES)' \
	  bash tests/run_bench.sh --faults || status=1; \
	bash tests/run_bench.sh || status=1; \
	exit $$status

# ============================================================================
# Synthesis at 833 ps
# ============================================================================

$(GRADE_DIR)/synth/synth.inputs: FORCE | $(GRADE_SRC)/patched
	$(call hash_inputs,$(GRADE_RTL) $(SYNTH_SCRIPT) $(GRADE_SDC_FILES) $(SYNTH_LIB_FILES),\
	  "$(SYNTH_VERSION)" "$(DONT_USE_CELLS)")

$(GRADE_SYNTH): private export SYNTH_DIR := $(GRADE_DIR)/synth
$(GRADE_SYNTH): private export RTL_FILES := $(GRADE_RTL)
$(GRADE_SYNTH): private export SDC_FILE := $(GRADE_SDC_DIR)/flow.sdc
$(GRADE_SYNTH): $(GRADE_DIR)/synth/synth.inputs
	@mkdir -p $(GRADE_LOG_DIR)
	@echo "== synthesis of the grade at 833 ps"
	@rm -rf $(GRADE_DIR)/synth/stages
	@$(call synthesize,$(GRADE_LOG_DIR)/synth.log) || { tail -30 $(GRADE_LOG_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(GRADE_LOG_DIR)/synth.log || true

fast-synth: $(GRADE_SYNTH)

# ============================================================================
# Layout stages
# ============================================================================

# The derivative's pin plan, grid, SRAM places and 10 um channel, with the
# grade's own utilization band and placement density
GRADE_OUTLINE       := fast/outline.tcl
GRADE_FILES         := $(GRADE_OUTLINE) $(COMPACT_OUTLINE) $(COMPACT_PIN_PLAN) $(GRADE_SDC_FILES)
GRADE_PLACE_DENSITY := 0.75

GRADE_SETTINGS := OUTLINE=$(GRADE_OUTLINE) PIN_PLAN=$(COMPACT_PIN_PLAN) SRAM_CHANNEL=$(COMPACT_SRAM_CHANNEL) \
                  PLACE_DENSITY=$(GRADE_PLACE_DENSITY) CTS_OPTIONS="$(COMPACT_CTS_OPTIONS)" \
                  SRAM_CLOCK_LEAVES=registers REPORTS_DIR=$(GRADE_REPORTS) SYNTH_NETLIST=$(GRADE_SYNTH) \
                  SDC_FILE=$(GRADE_SDC_DIR)/flow.sdc
GRADE_LATE     := FAST_LIB_FILES="$(FAST_LIB_FILES)" CLOCK_TREE_BUILT=1

.PHONY: fast-floorplan fast-taps fast-pdn fast-scan fast-gplace fast-spares fast-spare-clocks fast-stitch \
        fast-place fast-cts fast-route fast-eco fast-final fast-gds

# $(call grade_stage,TARGET,CHECKPOINT,PREVIOUS,SCRIPT,MORE SETTINGS)
define grade_stage
$(GRADE_FLOW_DIR)/$(2).inputs: FORCE | $(3)
	$$(call hash_inputs,$(4) $(FLOW_COMMON) $(GRADE_FILES) $(3),$(FLOW_SETTINGS) "$(GRADE_SETTINGS)" "$(5)")

$(GRADE_FLOW_DIR)/$(2).odb: $(GRADE_FLOW_DIR)/$(2).inputs
	@mkdir -p $(GRADE_REPORTS) $(GRADE_LOG_DIR)
	@echo "== $(GRADE_TAG) $(1)"
	@$(if $(filter %.odb,$(3)),INPUT_DB=$(3)) OUTPUT=$(GRADE_FLOW_DIR)/$(2) $(GRADE_SETTINGS) $(5) \
	  $$(call route_script,$(4),$(GRADE_LOG_DIR)/$(2).log) || { tail -30 $(GRADE_LOG_DIR)/$(2).log; exit 1; }
	@grep -E '^(outline|utilization|scan|stitch|macros|clock gates|antennas|fillers|eco|spares|pins):' \
	  $(GRADE_LOG_DIR)/$(2).log || true

fast-$(1): $(GRADE_FLOW_DIR)/$(2).odb
endef

$(eval $(call grade_stage,floorplan,1_floorplan,$(GRADE_SYNTH),flow/floorplan.tcl))
$(eval $(call grade_stage,taps,2_taps,$(GRADE_FLOW_DIR)/1_floorplan.odb,flow/taps.tcl))
$(eval $(call grade_stage,pdn,3_pdn,$(GRADE_FLOW_DIR)/2_taps.odb,$(COMPACT_PDN)))
$(eval $(call grade_stage,scan,4_scan,$(GRADE_FLOW_DIR)/3_pdn.odb,flow/scan.tcl))
$(eval $(call grade_stage,gplace,5_gplace,$(GRADE_FLOW_DIR)/4_scan.odb,flow/gplace.tcl))
$(eval $(call grade_stage,spares,5_spares,$(GRADE_FLOW_DIR)/5_gplace.odb,compact/spares.tcl))
$(eval $(call grade_stage,spare-clocks,5_spare_clocks,$(GRADE_FLOW_DIR)/5_spares.odb,fast/spare_clocks.tcl))
$(eval $(call grade_stage,stitch,6_stitch,$(GRADE_FLOW_DIR)/5_spare_clocks.odb,flow/stitch.tcl))
$(eval $(call grade_stage,place,7_place,$(GRADE_FLOW_DIR)/6_stitch.odb,flow/place.tcl))
$(eval $(call grade_stage,cts,8_cts,$(GRADE_FLOW_DIR)/7_place.odb,flow/cts.tcl,$(GRADE_LATE)))
$(eval $(call grade_stage,route,9_route,$(GRADE_FLOW_DIR)/8_cts.odb,flow/route.tcl,$(GRADE_LATE)))
# The ECO reads the constraints again on extracted parasitics, since the
# register nearest the mean clock arrival moves with them and port paths
# read up to 14 ps of hold too well from the route stage's choice.
$(eval $(call grade_stage,eco,10_eco,$(GRADE_FLOW_DIR)/9_route.odb,flow/eco.tcl,$(GRADE_LATE) ECO_SDC_AGAIN=1))
$(eval $(call grade_stage,final,final,$(GRADE_FLOW_DIR)/10_eco.odb,flow/final.tcl,$(GRADE_LATE)))

# ============================================================================
# GDS and views
# ============================================================================

$(GRADE_FLOW_DIR)/gds.inputs: FORCE | $(GRADE_FLOW_DIR)/final.odb
	$(call hash_inputs,$(GRADE_FLOW_DIR)/final.def flow/gds.py $(CELL_GDS_FILES) $(KLAYOUT_TECH_FILE),"$(GDS_ALLOW_EMPTY)")

$(GRADE_FLOW_DIR)/final.gds: $(GRADE_FLOW_DIR)/gds.inputs
	@echo "== $(GRADE_TAG) gds"
	@$(PYTHON_EXE) flow/gds.py $(DESIGN_NAME) $(GRADE_FLOW_DIR)/final.def $@ > $(GRADE_LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(GRADE_LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(GRADE_LOG_DIR)/gds.log

fast-gds: $(GRADE_FLOW_DIR)/final.gds

# The views keep the macro name chirchiq_ltl and release 1.3's pins, and are
# timed with the grade's constraints.
GRADE_VIEWS_FOLDER ?= views/$(GRADE_TAG)
GRADE_VIEWS := VIEWS_COMMIT="make $(GRADE_TAG)-views-commit copies it into $(GRADE_VIEWS_FOLDER)/." \
               VIEW_LAYOUT=$(GRADE_FLOW_DIR)/final VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEW_SDC_DIR=$(GRADE_SDC_DIR)

.PHONY: fast fast-views fast-views-commit fast-picture

fast-views: $(GRADE_FLOW_DIR)/final.odb
	$(MAKE) views $(GRADE_VIEWS)

fast: fast-gds fast-views

# The grade's abstract and models are committed to views/fast/, with its
# spare list
fast-views-commit: $(GRADE_FLOW_DIR)/final.odb
	$(MAKE) views $(GRADE_VIEWS)
	$(MAKE) fast-spares-check
	@mkdir -p $(GRADE_VIEWS_FOLDER)
	cp $(addprefix $(GRADE_VIEWS_DIR)/$(DESIGN_NAME),.lef _ss.lib _ff.lib) $(GRADE_CHECK_DIR)/spares.txt $(GRADE_VIEWS_FOLDER)/

# The picture of the grade, drawn as the releases' and kept as a copy of 128
# colours for the README
GRADE_PICTURE      ?= runs/layout-1.5.png
GRADE_PICTURE_FULL := $(GRADE_LOG_DIR)/picture_full.png

fast-picture: $(GRADE_FLOW_DIR)/final.odb
	@mkdir -p $(GRADE_LOG_DIR)
	@PICTURE_DEF=$(abspath $(GRADE_FLOW_DIR)/final.def) PICTURE=$(abspath $(GRADE_PICTURE_FULL)) \
	  $(call draw_script,flow/picture.tcl,$(GRADE_LOG_DIR)/picture.log) \
	  || { tail -5 $(GRADE_LOG_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(GRADE_LOG_DIR)/picture.log
	@$(IMAGE_CONVERT) $(GRADE_PICTURE_FULL) +dither -colors 128 PNG8:$(GRADE_PICTURE)
	@echo "picture: $(GRADE_PICTURE), $$(stat -c %s $(GRADE_PICTURE)) bytes"

# ============================================================================
# Supply points, floorplan, early sign-off and equivalence
# ============================================================================

# The derivative's bump table, held to the grade's own grid
.PHONY: fast-bump-check fast-check-floorplan fast-early fast-equiv fast-equiv-fault fast-ci-flow

fast-bump-check: $(GRADE_FLOW_DIR)/3_pdn.odb
	@python3 compact/bump_points.py $(GRADE_FLOW_DIR)/3_pdn.def --check signoff/$(GRADE_NAME).toml

GRADE_CHECK_ENV := OUTLINE=$(GRADE_OUTLINE) PIN_PLAN=$(COMPACT_PIN_PLAN) SRAM_CHANNEL=$(COMPACT_SRAM_CHANNEL)

fast-check-floorplan: $(GRADE_FLOW_DIR)/6_stitch.odb
	@START_DEF=$(GRADE_FLOW_DIR)/4_scan.def PLACED_DEF=$(GRADE_FLOW_DIR)/6_stitch.def $(GRADE_CHECK_ENV) \
	  $(call route_script,flow/check_floorplan.tcl,$(GRADE_LOG_DIR)/check_floorplan.log) \
	  ; status=$$?; grep -E '^(ok|FAIL) ' $(GRADE_LOG_DIR)/check_floorplan.log; exit $$status

fast-early: $(GRADE_FLOW_DIR)/6_stitch.odb
	signoff run signoff/$(GRADE_NAME).toml --early $(GRADE_FLOW_DIR)/6_stitch.def --out $(BUILD)/signoff_$(GRADE_TAG)_early

# The placed netlist, spares included, against the grade's RTL
GRADE_EQUIV_NETLIST ?= $(GRADE_FLOW_DIR)/7_place.v
GRADE_EQUIV_LOG     ?= $(GRADE_LOG_DIR)/equiv.log

fast-equiv: private SYNTH_DIR := $(GRADE_DIR)/synth
fast-equiv: private RTL_FILES := $(GRADE_RTL)
fast-equiv: $(GRADE_FLOW_DIR)/7_place.odb $(GRADE_SRC)/patched
	@mkdir -p $(GRADE_LOG_DIR)
	@echo "== equivalence of $(GRADE_EQUIV_NETLIST) and the grade's RTL"
	@$(call prove_equal,$(abspath $(GRADE_EQUIV_NETLIST)),$(abspath $(GRADE_EQUIV_LOG))) \
	  ; status=$$?; tail -1 $(abspath $(GRADE_EQUIV_LOG)); exit $$status

# A copy of the placed netlist in which one spare gate's tie net drives an
# input of a live gate of the link output. The proof must find the
# difference.
GRADE_FAULT_DIR := $(GRADE_DIR)/faults

fast-equiv-fault: $(GRADE_FLOW_DIR)/7_place.odb
	@mkdir -p $(GRADE_FAULT_DIR)
	@python3 compact/spare_fault.py $(GRADE_FLOW_DIR)/7_place.v $(GRADE_FAULT_DIR)/7_place_fault.v
	@! $(MAKE) --no-print-directory fast-equiv GRADE_EQUIV_NETLIST=$(GRADE_FAULT_DIR)/7_place_fault.v \
	  GRADE_EQUIV_LOG=$(GRADE_FAULT_DIR)/equiv_fault.log
	@$(call equiv_differs,link_valid,$(GRADE_FAULT_DIR)/equiv_fault.log) \
	  || { echo "FAIL  the proof did not end on a difference at link_valid"; exit 1; }
	@echo "ok    the proof fails on the placed netlist with a spare's tie net on a live input"

# The grade's CI lane: flow through placement, the trial gate and its fault,
# the floorplan and scan check, the early sign-off, the supply table and the
# proof
fast-ci-flow: fast-place
	$(MAKE) fast-trial
	$(MAKE) fast-trial-fault
	$(MAKE) fast-check-floorplan
	$(MAKE) fast-early
	$(MAKE) fast-bump-check
	$(MAKE) fast-equiv
	$(MAKE) fast-equiv-fault

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: fast-signoff fast-drc-draws fast-drc-windows

fast-signoff: fast-gds fast-views
	@status=0; \
	signoff run signoff/$(GRADE_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(GRADE_NAME) \
	  || status=1; \
	$(MAKE) fast-checks || status=1; \
	exit $$status

# Further draws of the sign-off DRC on the grade's GDS, each with its own
# seed and folder, and the windows that they and the whole run cover
# together, on the derivative's grid. Seeds 10 and 11 are drawn too, because
# the first nine leave 23 signal pins in windows never checked.
GRADE_DRC_THREADS ?= $(THREADS)
GRADE_DRC_SEEDS   ?= $(DRC_SEEDS) 10 11
GRADE_DRC_FOLDERS := $(BUILD)/signoff/$(GRADE_NAME) $(foreach seed,$(GRADE_DRC_SEEDS),$(BUILD)/signoff_$(GRADE_TAG)_drc_s$(seed))

fast-drc-draws: $(GRADE_FLOW_DIR)/final.gds
	@mkdir -p $(GRADE_LOG_DIR)
	@for seed in $(GRADE_DRC_SEEDS); do \
	  signoff run signoff/$(GRADE_NAME).toml --only drc --seed $$seed -j $(GRADE_DRC_THREADS) \
	    --out $(BUILD)/signoff_$(GRADE_TAG)_drc_s$$seed > $(GRADE_LOG_DIR)/drc_s$$seed.log 2>&1; \
	  tail -1 $(GRADE_LOG_DIR)/drc_s$$seed.log; \
	done
	$(MAKE) fast-drc-windows

fast-drc-windows:
	@mkdir -p $(GRADE_REPORTS)
	@$(MAKE) --no-print-directory drc-windows CHECKED_FLOW=$(GRADE_FLOW_DIR) DRC_FOLDERS="$(GRADE_DRC_FOLDERS)" \
	  DRC_GRID_OPTION="--grid $(COMPACT_DRC_GRID)" | tee $(GRADE_REPORTS)/drc_windows.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# ============================================================================
# Own checks
# ============================================================================

GRADE_CHECK_DIR ?= $(GRADE_DIR)/checks3

ifneq ($(wildcard fast/checks.mk),)
include fast/checks.mk
endif

# ============================================================================
# Trial gate
# ============================================================================

# Placed timing at SS with the functional constraints, the port paths of each
# interface and the cones near the worst slack, on the placed stage or on
# TRIAL_STAGE
TRIAL_STAGE ?= 7_place
TRIAL_DIR   := $(GRADE_DIR)/trial

.PHONY: fast-trial fast-trial-fault

fast-trial: $(GRADE_FLOW_DIR)/$(TRIAL_STAGE).odb
	@mkdir -p $(TRIAL_DIR)
	@INPUT_DB=$< SDC_FILE=$(GRADE_SDC_DIR)/func.sdc REPORT=$(TRIAL_DIR)/$(TRIAL_STAGE).rpt \
	  $(call route_script,fast/trial_report.tcl,$(TRIAL_DIR)/$(TRIAL_STAGE).log) \
	  ; status=$$?; cat $(TRIAL_DIR)/$(TRIAL_STAGE).rpt; grep -E '^(ok|FAIL) ' $(TRIAL_DIR)/$(TRIAL_STAGE).log \
	  || tail -5 $(TRIAL_DIR)/$(TRIAL_STAGE).log; exit $$status

# The gate raised to +100 ps, above the placed worst slack, must fail.
fast-trial-fault: $(GRADE_FLOW_DIR)/$(TRIAL_STAGE).odb
	@mkdir -p $(TRIAL_DIR)
	@! INPUT_DB=$< SDC_FILE=$(GRADE_SDC_DIR)/func.sdc TRIAL_GATE=100 REPORT=$(TRIAL_DIR)/fault.rpt \
	  $(call route_script,fast/trial_report.tcl,$(TRIAL_DIR)/fault.log)
	@grep -q '^FAIL  trial gate' $(TRIAL_DIR)/fault.log
	@echo "ok    the trial gate fails when raised to +100 ps"

