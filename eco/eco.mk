# ============================================================================
# eco.mk    Release 1.2, the trailer ECO on the release 1.1 layout
# ============================================================================

ECO_NAME     := $(DESIGN_NAME)_eco
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_LOG_DIR  := $(ECO_DIR)/logs
ECO_REPORTS  := $(ECO_FLOW_DIR)/reports
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(call design_list,files))
ECO_SYNTH    := $(ECO_DIR)/synth/$(DESIGN_NAME).v
ECO_START    := $(FLOW_DIR)/final

.PHONY: eco-src eco-synth eco-test eco eco-gds eco-views eco-checks eco-signoff

# ============================================================================
# Patched sources
# ============================================================================

# rtl/ and tb/ stay as released. The patches are applied to a copy.
$(ECO_DIR)/src.inputs: FORCE
	$(call hash_inputs,$(ECO_PATCHES) $(RTL_FILES) $(sort $(wildcard tb/*.sv)),)

$(ECO_SRC)/patched: $(ECO_DIR)/src.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-src: $(ECO_SRC)/patched

# The patched bench on the patched RTL, in the simulator and then in
# Verilator, and the planted faults of the trailer. CI leaves the Verilator
# pass to the sign-off command's bench check.
ECO_TEST_VERILATOR ?= 1

eco-test: $(ECO_SRC)/patched
	@status=0; \
	export BENCH_THREADS=$(SIM_THREADS) BENCH_DESIGN=eco/design.json BENCH_CONFIG=signoff/$(ECO_NAME).toml \
	  BENCH_FAULTS=eco/bench_faults.txt BENCH_OUT=$(ECO_DIR)/bench; \
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' BENCH_SIMULATOR_LINES='$(BENCH_SIMULATOR_LINES)' \
	  bash tests/run_bench.sh || status=1; \
	if [ -f eco/bench_faults.txt ]; then \
	  BENCH_SIMULATOR='$(BENCH_SIMULATOR)' BENCH_SIMULATOR_LINES='$(BENCH_SIMULATOR_LINES)' \
	    bash tests/run_bench.sh --faults || status=1; \
	fi; \
	if [ "$(ECO_TEST_VERILATOR)" = 1 ]; then bash tests/run_bench.sh || status=1; fi; \
	exit $$status

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

$(ECO_DIR)/synth/synth.inputs: FORCE | $(ECO_SRC)/patched
	$(call hash_inputs,$(ECO_RTL) $(SYNTH_SCRIPT) constraints/func.sdc constraints/common.sdc $(SYNTH_LIB_FILES),\
	  "$(SYNTH_VERSION)" "$(DONT_USE_CELLS)")

$(ECO_SYNTH): private export SYNTH_DIR := $(ECO_DIR)/synth
$(ECO_SYNTH): private export RTL_FILES := $(ECO_RTL)
$(ECO_SYNTH): $(ECO_DIR)/synth/synth.inputs
	@mkdir -p $(ECO_LOG_DIR)
	@echo "== synthesis of the patched RTL"
	@rm -rf $(ECO_DIR)/synth/stages
	@$(call synthesize,$(ECO_LOG_DIR)/synth.log) || { tail -30 $(ECO_LOG_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO_LOG_DIR)/synth.log || true

eco-synth: $(ECO_SYNTH)

# ============================================================================
# Layout stages
# ============================================================================

ECO_SETTINGS := FAST_LIB_FILES="$(FAST_LIB_FILES)" CLOCK_TREE_BUILT=1 ECO_START=$(ECO_FLOW_DIR)/0_start \
                REPORTS_DIR=$(ECO_REPORTS)

# Records of the start's nets and cells
$(ECO_FLOW_DIR)/0_start.inputs: FORCE | $(ECO_START).odb
	$(call hash_inputs,flow/eco_start.tcl flow/eco_nets.tcl $(FLOW_COMMON) $(ECO_START).odb,$(FLOW_SETTINGS))

$(ECO_FLOW_DIR)/0_start.nets: $(ECO_FLOW_DIR)/0_start.inputs
	@mkdir -p $(ECO_REPORTS) $(ECO_LOG_DIR)
	@echo "== eco start records"
	@INPUT_DB=$(ECO_START).odb OUTPUT=$(ECO_FLOW_DIR)/0_start $(ECO_SETTINGS) \
	  $(call route_script,flow/eco_start.tcl,$(ECO_LOG_DIR)/0_start.log) \
	  || { tail -30 $(ECO_LOG_DIR)/0_start.log; exit 1; }
	@grep -E '^eco:' $(ECO_LOG_DIR)/0_start.log

# $(call eco_stage,TARGET,CHECKPOINT,PREVIOUS,SCRIPT,MORE INPUTS)
define eco_stage
$(ECO_FLOW_DIR)/$(2).inputs: FORCE | $(3) $(5) $(ECO_FLOW_DIR)/0_start.nets
	$$(call hash_inputs,$(4) $(5) flow/eco_nets.tcl $(FLOW_COMMON) $(3) $(ECO_FLOW_DIR)/0_start.nets,$(FLOW_SETTINGS))

$(ECO_FLOW_DIR)/$(2).odb: $(ECO_FLOW_DIR)/$(2).inputs
	@mkdir -p $(ECO_REPORTS) $(ECO_LOG_DIR)
	@echo "== eco $(1)"
	@INPUT_DB=$(3) OUTPUT=$(ECO_FLOW_DIR)/$(2) $(ECO_SETTINGS) \
	  $$(call route_script,$(4),$(ECO_LOG_DIR)/$(2).log) || { tail -30 $(ECO_LOG_DIR)/$(2).log; exit 1; }
	@grep -E '^(eco|scan|stitch|antennas|fillers|clock gates):' $(ECO_LOG_DIR)/$(2).log || true

eco-$(1): $(ECO_FLOW_DIR)/$(2).odb
endef

# The patch: the changed registers' cones of the patched synthesis, matched
# against the start's netlist by simulation
$(ECO_FLOW_DIR)/1_cones.inputs: FORCE | $(ECO_SYNTH) $(ECO_START).odb
	$(call hash_inputs,flow/eco_cones.py $(ECO_SYNTH) $(ECO_START).v $(LIB_FILES),)

$(ECO_FLOW_DIR)/1_cones/plan.tcl: $(ECO_FLOW_DIR)/1_cones.inputs
	@mkdir -p $(dir $@) $(ECO_LOG_DIR)
	@echo "== eco cones"
	@python3 flow/eco_cones.py --old $(ECO_START).v --new $(ECO_SYNTH) --out $(dir $@) \
	  > $(ECO_LOG_DIR)/1_cones.log 2>&1 || { tail -30 $(ECO_LOG_DIR)/1_cones.log; exit 1; }
	@grep -E '^eco:' $(ECO_LOG_DIR)/1_cones.log

eco-cones: $(ECO_FLOW_DIR)/1_cones/plan.tcl

$(eval $(call eco_stage,patch,2_patch,$(ECO_START).odb,flow/eco_patch.tcl,$(ECO_FLOW_DIR)/1_cones/plan.tcl flow/netlist.tcl))
$(ECO_FLOW_DIR)/2_patch.odb: private export ECO_PLAN := $(ECO_FLOW_DIR)/1_cones/plan.tcl

$(eval $(call eco_stage,place,3_place,$(ECO_FLOW_DIR)/2_patch.odb,flow/eco_place.tcl))
$(eval $(call eco_stage,stitch,4_stitch,$(ECO_FLOW_DIR)/3_place.odb,flow/eco_stitch.tcl,flow/netlist.tcl))
$(eval $(call eco_stage,route,5_route,$(ECO_FLOW_DIR)/4_stitch.odb,flow/eco_route.tcl))
$(eval $(call eco_stage,repair,6_repair,$(ECO_FLOW_DIR)/5_route.odb,flow/eco_repair.tcl))
$(ECO_FLOW_DIR)/6_repair.odb: private export HOLD_REPAIR_OPTIONS := $(HOLD_REPAIR_OPTIONS)
$(eval $(call eco_stage,final,final,$(ECO_FLOW_DIR)/6_repair.odb,flow/final.tcl,flow/netlist.tcl))

# ============================================================================
# GDS and views
# ============================================================================

$(ECO_FLOW_DIR)/gds.inputs: FORCE | $(ECO_FLOW_DIR)/final.odb
	$(call hash_inputs,$(ECO_FLOW_DIR)/final.def flow/gds.py $(CELL_GDS_FILES) $(KLAYOUT_TECH_FILE),"$(GDS_ALLOW_EMPTY)")

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/gds.inputs
	@echo "== eco gds"
	@$(PYTHON_EXE) flow/gds.py $(DESIGN_NAME) $(ECO_FLOW_DIR)/final.def $@ > $(ECO_LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LOG_DIR)/gds.log

eco-gds: $(ECO_FLOW_DIR)/final.gds

eco-views: $(ECO_FLOW_DIR)/final.odb
	$(MAKE) views VIEW_LAYOUT=$(ECO_FLOW_DIR)/final VIEWS_DIR=$(ECO_DIR)/views

# The hand-off abstract and models of release 1.2 are the committed views
eco-views-commit: $(ECO_FLOW_DIR)/final.odb
	$(MAKE) views-commit VIEW_LAYOUT=$(ECO_FLOW_DIR)/final VIEWS_DIR=$(ECO_DIR)/views

eco: eco-gds eco-views

# The picture of the 1.2 layout, drawn as release 1.1's by units and kept as
# a copy of 128 colours for the README
ECO_PICTURE      := runs/layout-1.2.png
ECO_PICTURE_FULL := $(ECO_LOG_DIR)/picture_full.png

.PHONY: eco-picture

eco-picture: $(ECO_FLOW_DIR)/final.odb
	@mkdir -p $(ECO_LOG_DIR)
	@PICTURE_DEF=$(abspath $(ECO_FLOW_DIR)/final.def) PICTURE=$(abspath $(ECO_PICTURE_FULL)) \
	  $(call draw_script,flow/picture.tcl,$(ECO_LOG_DIR)/picture.log) || { tail -5 $(ECO_LOG_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(ECO_LOG_DIR)/picture.log
	@$(IMAGE_CONVERT) $(ECO_PICTURE_FULL) +dither -colors 128 PNG8:$(ECO_PICTURE)
	@echo "picture: $(ECO_PICTURE), $$(stat -c %s $(ECO_PICTURE)) bytes"

# ============================================================================
# Sign-off of the ECO
# ============================================================================

ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(ECO_NAME)

# The project's own checks, on the ECO's netlists and database, with the
# patched RTL and bench. Utilization is judged from the release placement's
# start, release 1.1's scan stage, on which the ECO builds.
ECO_CHECK_SETTINGS := CHECKED_FLOW=$(ECO_FLOW_DIR) CHECKED_DESIGN=eco/design.json CHECKED_SYNTH=$(ECO_SYNTH) \
                      CHECK_DIR=$(ECO_DIR)/checks LAYOUT_CHECK_DIR=$(ECO_DIR)/checks2 \
                      REPORTS_DIR=$(ECO_REPORTS) CLONE_STAGE=3_place UTIL_STAGES="../../flow/4_scan 3_place final" \
                      VIEW_LAYOUT=$(ECO_FLOW_DIR)/final VIEWS_DIR=$(ECO_DIR)/views

# The RTL that a check reads is named only where no layout stage is built,
# since the release stages hash the RTL list too.
eco-checks: $(ECO_FLOW_DIR)/final.odb
	@status=0; \
	$(MAKE) -k checks layout-checks $(ECO_CHECK_SETTINGS) RTL_FILES="$(ECO_RTL)" || status=1; \
	$(MAKE) -k check-views check-pin-plan $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) check-trailer-rtl check-trailer-eco ECO_NETLIST=$(ECO_SYNTH) CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) check-trailer-eco ECO_NETLIST=$(ECO_FLOW_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks_final || status=1; \
	$(MAKE) check-eco-pins check-eco-pins-fault || status=1; \
	exit $$status

# The 1.2 abstract's pins against those of the release 1.1 abstract built
# beside it, and against release 1.0's, which must differ
.PHONY: check-eco-pins check-eco-pins-fault

check-eco-pins: $(VIEWS_DIR)/$(DESIGN_NAME).lef
	@test -f $(ECO_DIR)/views/$(DESIGN_NAME).lef || { echo "FAIL  no abstract of the ECO"; exit 1; }
	@python3 tests/checks/lef_pins.py $(VIEWS_DIR)/$(DESIGN_NAME).lef $(ECO_DIR)/views/$(DESIGN_NAME).lef

check-eco-pins-fault:
	@! python3 tests/checks/lef_pins.py tests/cases/release_1_0.lef $(ECO_DIR)/views/$(DESIGN_NAME).lef
	@echo "ok    the pin comparison fails against the release 1.0 abstract"

eco-signoff: eco-gds eco-views
	@status=0; \
	signoff run signoff/$(ECO_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# Further draws of the sign-off DRC on the 1.2 GDS, each with its own seed
# and folder, and the windows that they and the whole run cover together
ECO_DRC_FOLDERS := $(ECO_SIGNOFF_DIR) $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff_eco_drc_s$(seed))

.PHONY: eco-drc-draws eco-drc-windows

eco-drc-draws: $(ECO_FLOW_DIR)/final.gds
	@for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(ECO_NAME).toml --only drc --seed $$seed -j $(THREADS) \
	    --out $(BUILD)/signoff_eco_drc_s$$seed > $(ECO_LOG_DIR)/drc_s$$seed.log 2>&1; \
	  tail -1 $(ECO_LOG_DIR)/drc_s$$seed.log; \
	done
	$(MAKE) eco-drc-windows

eco-drc-windows:
	$(MAKE) drc-windows CHECKED_FLOW=$(ECO_FLOW_DIR) DRC_FOLDERS="$(ECO_DRC_FOLDERS)"
