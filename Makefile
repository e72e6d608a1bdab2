# ============================================================================
# Makefile    Synthesis, layout and sign-off of Chirchiq-LTL
# ============================================================================

DESIGN_NAME := chirchiq_ltl
BUILD       := build

export DESIGN_NAME

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: ci all synth floorplan taps pdn scan gplace stitch place cts route eco final gds views \
        check-floorplan check-floorplan-fault check-outline-fault early equiv ci-flow picture cellcount \
        test model signoff clean-flow FORCE

all: gds

# ============================================================================
# Platform
# ============================================================================

# The installed flow's platform, where the environment does not name it
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# $(call corner_libs,FLAVOUR,CORNER)
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

MACROS     := fakeram_256x128 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

export TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEF := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Synthesis maps to LVT alone. Layout reads SLVT too, for timing repair.
export SYNTH_LIB_FILES := $(call corner_libs,LVT,SS) $(MACRO_LIBS)
export LIB_FILES       := $(call corner_libs,LVT,SS) $(call corner_libs,SLVT,SS) $(MACRO_LIBS)
FAST_LIB_FILES         := $(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF) $(MACRO_LIBS)

# The platform's congestion list, the flop without a scan twin, and the scan
# flops, which only the scan stage places
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*

# ============================================================================
# Design
# ============================================================================

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"] or []))' 2>/dev/null)

export RTL_FILES   := $(call design_list,files)
export RTL_INCLUDE := $(call design_list,inc)

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow
LOG_DIR   := $(BUILD)/logs

export SYNTH_DIR
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
export REPORTS_DIR   := $(FLOW_DIR)/reports
export SDC_FILE      := constraints/flow.sdc
export THREADS

SDC_FILES := constraints/flow.sdc constraints/func.sdc constraints/shift.sdc constraints/common.sdc

# ============================================================================
# Content hashes
# ============================================================================

# A stage runs again only when the content of its inputs changes. Its .inputs
# file holds their hashes and settings, and is rewritten only when these
# differ, so its date moves only then. The scratch copy has the shell's
# process number in its name, so that two make runs in one build folder do
# not take each other's copy.
# $(call hash_inputs,FILES,SETTINGS)
define hash_inputs
@mkdir -p $(dir $@)
@{ sha256sum $(1) && printf '%s\n' $(2); } > $@.new.$$$$ \
  && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS := design.json $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc constraints/common.sdc \
                $(SYNTH_LIB_FILES)

$(SYNTH_DIR)/synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call hash_inputs,$(SYNTH_INPUTS),"$(SYNTH_VERSION)" "$(DONT_USE_CELLS)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@mkdir -p $(LOG_DIR)
	@echo "== synthesis"
	@rm -rf $(SYNTH_DIR)/stages
	@$(call synthesize,$(LOG_DIR)/synth.log) || { tail -30 $(LOG_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(LOG_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# ============================================================================
# Layout stages
# ============================================================================

FLOW_COMMON := flow/open.tcl flow/checks.tcl flow/netlist.tcl flow/outline.tcl flow/pin_plan.tcl $(SDC_FILES) \
               $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl
FLOW_SETTINGS := "$(ROUTER_VERSION)" "$(DONT_USE_CELLS)" "$(LIB_FILES)" "$(FAST_LIB_FILES)" \
                 "$(SC_LEF)" "$(MACRO_LEF)"

# $(call flow_stage,TARGET,CHECKPOINT,PREVIOUS,SCRIPT)
define flow_stage
$(FLOW_DIR)/$(2).inputs: FORCE | $(3)
	$$(call hash_inputs,$(4) $(FLOW_COMMON) $(3),$(FLOW_SETTINGS))

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(2).inputs
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@echo "== $(1)"
	@$(if $(filter %.odb,$(3)),INPUT_DB=$(3)) OUTPUT=$(FLOW_DIR)/$(2) \
	  $$(call route_script,$(4),$(LOG_DIR)/$(2).log) || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }
	@grep -E '^(outline|utilization|scan|stitch|macros|clock gates|antennas|fillers|eco):' $(LOG_DIR)/$(2).log || true

$(1): $(FLOW_DIR)/$(2).odb
endef

$(eval $(call flow_stage,floorplan,1_floorplan,$(SYNTH_NETLIST),flow/floorplan.tcl))
$(eval $(call flow_stage,taps,2_taps,$(FLOW_DIR)/1_floorplan.odb,flow/taps.tcl))
$(eval $(call flow_stage,pdn,3_pdn,$(FLOW_DIR)/2_taps.odb,flow/pdn.tcl))
$(eval $(call flow_stage,scan,4_scan,$(FLOW_DIR)/3_pdn.odb,flow/scan.tcl))
$(eval $(call flow_stage,gplace,5_gplace,$(FLOW_DIR)/4_scan.odb,flow/gplace.tcl))
$(eval $(call flow_stage,stitch,6_stitch,$(FLOW_DIR)/5_gplace.odb,flow/stitch.tcl))
$(eval $(call flow_stage,place,7_place,$(FLOW_DIR)/6_stitch.odb,flow/place.tcl))

# From the clock tree on, hold is timed at the fast corner too.
$(eval $(call flow_stage,cts,8_cts,$(FLOW_DIR)/7_place.odb,flow/cts.tcl))
$(FLOW_DIR)/8_cts.odb: private export FAST_LIB_FILES := $(FAST_LIB_FILES)

$(eval $(call flow_stage,route,9_route,$(FLOW_DIR)/8_cts.odb,flow/route.tcl))
$(FLOW_DIR)/9_route.odb: private export FAST_LIB_FILES := $(FAST_LIB_FILES)
$(FLOW_DIR)/9_route.odb: private export CLOCK_TREE_BUILT := 1

# The ECO repairs what is left on extracted parasitics, and reroutes only the
# nets that it touched.
$(eval $(call flow_stage,eco,10_eco,$(FLOW_DIR)/9_route.odb,flow/eco.tcl))
$(FLOW_DIR)/10_eco.odb: private export FAST_LIB_FILES := $(FAST_LIB_FILES)
$(FLOW_DIR)/10_eco.odb: private export CLOCK_TREE_BUILT := 1

$(eval $(call flow_stage,final,final,$(FLOW_DIR)/10_eco.odb,flow/final.tcl))
$(FLOW_DIR)/final.odb: private export FAST_LIB_FILES := $(FAST_LIB_FILES)
$(FLOW_DIR)/final.odb: private export CLOCK_TREE_BUILT := 1

# ============================================================================
# GDS
# ============================================================================

PYTHON_EXE ?= python3

export KLAYOUT_TECH_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS_FILES    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The platform has no layout for its SRAMs.
export GDS_ALLOW_EMPTY := fake.*

$(FLOW_DIR)/gds.inputs: FORCE | $(FLOW_DIR)/final.odb
	$(call hash_inputs,$(FLOW_DIR)/final.def flow/gds.py $(CELL_GDS_FILES) $(KLAYOUT_TECH_FILE),"$(GDS_ALLOW_EMPTY)")

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.inputs
	@echo "== gds"
	@$(PYTHON_EXE) flow/gds.py $(DESIGN_NAME) $(FLOW_DIR)/final.def $@ > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log

gds: $(FLOW_DIR)/final.gds

# ============================================================================
# Hand-off views
# ============================================================================

# The views are taken from the final layout, or from a copy of its .odb, .def,
# .v, .spef and .gds named by VIEW_LAYOUT.
VIEW_LAYOUT := $(FLOW_DIR)/final
VIEWS_DIR   := $(BUILD)/views
VIEW_WORK   := $(VIEWS_DIR)/work
VIEW_MODES  := func shift
export VIEWS_DIR

VIEW_COPIES  := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .v .spef)
MODE_VIEWS   := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
TIMING_VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),_ss.lib _ff.lib)
COMMIT_VIEWS := $(VIEWS_DIR)/$(DESIGN_NAME).lef $(TIMING_VIEWS)

# A level with constraints of its own names their folder in VIEW_SDC_DIR.
VIEW_SDC_DIR ?= constraints
CONSTRAINTS  := $(wildcard $(VIEW_SDC_DIR)/*.sdc)

.PHONY: views-commit views-hashes

# $(call view_script,VIEW,LOG,SETTINGS)
define view_script
@mkdir -p $(VIEW_WORK)
@VIEW=$(1) INPUT_DB=$(VIEW_LAYOUT).odb CLOCK_TREE_BUILT=1 $(3) \
  $(call route_script,flow/views.tcl,$(VIEW_WORK)/$(2).log) \
  || { tail -20 $(VIEW_WORK)/$(2).log; exit 1; }
endef

# The netlist, parasitics and DEF are written with the database.
$(addprefix $(VIEW_LAYOUT),.v .spef .def): $(VIEW_LAYOUT).odb ;

$(VIEW_COPIES): $(VIEWS_DIR)/$(DESIGN_NAME).%: $(VIEW_LAYOUT).% $(VIEW_LAYOUT).odb
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEW_LAYOUT).odb $(CONSTRAINTS) flow/views.tcl
	@echo "== abstract"
	$(call view_script,abstract,abstract,SDC_FILE=$(VIEW_SDC_DIR)/func.sdc)

# Both corners are loaded, so that each reference pin of the port budgets
# suits both.
$(MODE_VIEWS): $(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(VIEW_LAYOUT).odb $(CONSTRAINTS) flow/views.tcl
	@echo "== constraints of $*"
	$(call view_script,sdc,sdc_$*,MODE=$* SDC_FILE=$(VIEW_SDC_DIR)/$*.sdc FAST_LIB_FILES="$(FAST_LIB_FILES)")

# The models read the constraints without set_driving_cell, since a model
# writer may count the driving cell into every arc.
MODEL_SDC := $(VIEW_WORK)/sdc/func.sdc

$(MODEL_SDC): $(CONSTRAINTS)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@for file in $^; do sed '/^ *set_driving_cell /d' $$file > $(dir $@)$$(basename $$file); done
	@! grep -n '^[^#]*set_driving_cell' $(dir $@)*.sdc

# One model serves both modes. Shift only holds scan_en at 1 and slows the
# clocks, which moves no arc at a port, and check-views holds the model to
# the block timed in each mode. Each corner is written in a session of its
# own, both from the one SPEF, since the kit has one set of extraction rules.
$(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib: private export LIB_FILES := $(LIB_FILES)
$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib: private export LIB_FILES := $(FAST_LIB_FILES)

$(TIMING_VIEWS): $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_LAYOUT).odb $(VIEWS_DIR)/$(DESIGN_NAME).spef \
                                                   $(MODEL_SDC) flow/views.tcl
	@echo "== timing model $*"
	$(call view_script,model,model_$*,env -u FAST_LIB_FILES CORNER=$* SDC_FILE=$(MODEL_SDC) SPEF=$(word 2,$^))

views: $(VIEW_COPIES) $(VIEWS_DIR)/$(DESIGN_NAME).lef $(MODE_VIEWS) $(TIMING_VIEWS)
	@ls -l $^

# The abstract and the models are committed, each with a banner that names
# this target.
views-commit: $(COMMIT_VIEWS)
	@mkdir -p views
	cp $^ views/

views-hashes: $(VIEW_COPIES)
	@sh flow/view_hashes.sh $^

# ============================================================================
# Checks of the flow
# ============================================================================

CHECKED_STAGE ?= 6_stitch

check-floorplan: $(FLOW_DIR)/$(CHECKED_STAGE).odb
	@START_DEF=$(FLOW_DIR)/4_scan.def PLACED_DEF=$(FLOW_DIR)/$(CHECKED_STAGE).def \
	  $(call route_script,flow/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log) \
	  ; status=$$?; grep -E '^(ok|FAIL) ' $(LOG_DIR)/check_floorplan.log; exit $$status

# The check must fail on a placed design with one half-A SRAM turned back to
# R0, so that its pins face away from the channel.
check-floorplan-fault: $(FLOW_DIR)/$(CHECKED_STAGE).odb
	@mkdir -p $(FLOW_DIR)/faults
	@awk '!done && /fakeram_256x128/ { armed = 1 } \
	      armed && !done && / FN / { sub(/ FN /, " N "); done = 1 } { print }' \
	  $(FLOW_DIR)/$(CHECKED_STAGE).def > $(FLOW_DIR)/faults/flipped.def
	@! START_DEF=$(FLOW_DIR)/4_scan.def PLACED_DEF=$(FLOW_DIR)/faults/flipped.def \
	  $(call route_script,flow/check_floorplan.tcl,$(LOG_DIR)/check_floorplan_fault.log)
	@grep -E '^FAIL ' $(LOG_DIR)/check_floorplan_fault.log
	@grep -q '^FAIL  half A slot' $(LOG_DIR)/check_floorplan_fault.log

# The floorplan must stop on an outline that leaves the utilization band, here
# a die 400 sites (21.6 um) wider than the frozen one.
check-outline-fault: $(SYNTH_NETLIST)
	@mkdir -p $(FLOW_DIR)/faults $(LOG_DIR)
	@awk '$$2 == "die_width" { $$3 = sprintf("%.3f", $$3 + 21.6) } { print }' flow/outline.tcl \
	  > $(FLOW_DIR)/faults/outline_wide.tcl
	@grep -E '^set die_width' $(FLOW_DIR)/faults/outline_wide.tcl
	@! OUTLINE=$(FLOW_DIR)/faults/outline_wide.tcl OUTPUT=$(FLOW_DIR)/faults/1_floorplan_wide \
	  $(call route_script,flow/floorplan.tcl,$(LOG_DIR)/check_outline_fault.log)
	@grep -E '^utilization: .* band' $(LOG_DIR)/check_outline_fault.log
	@grep -q 'leaves the band' $(LOG_DIR)/check_outline_fault.log
	@echo "ok    the floorplan stops on a die 21.6 um wider than the frozen outline"

early: $(FLOW_DIR)/6_stitch.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_DIR)/6_stitch.def --out $(BUILD)/signoff_early

# The CI flow's last netlist by default; EQUIV_STAGE=7_place proves the placed one.
EQUIV_STAGE ?= 6_stitch

equiv: $(FLOW_DIR)/$(EQUIV_STAGE).odb
	@mkdir -p $(LOG_DIR)
	@echo "== equivalence of $(EQUIV_STAGE).v and the RTL"
	@$(call prove_equal,$(abspath $(FLOW_DIR)/$(EQUIV_STAGE).v),$(abspath $(LOG_DIR)/equiv.log)) \
	  ; status=$$?; tail -1 $(abspath $(LOG_DIR)/equiv.log); exit $$status

ci-flow: stitch
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) equiv

# The final layout's picture is committed, small enough for the README. The
# GUI writes 32-bit colour, which the cell texture takes to about 500 kB, so
# the picture is kept as a copy of 128 colours at about a quarter of that.
PICTURE_STAGE ?= final
PICTURE       ?= $(if $(filter final,$(PICTURE_STAGE)),runs/layout.png,$(REPORTS_DIR)/$(PICTURE_STAGE).png)
PICTURE_FULL  := $(LOG_DIR)/picture_full.png
IMAGE_CONVERT ?= convert

picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	@mkdir -p $(LOG_DIR)
	@PICTURE_DEF=$(abspath $(FLOW_DIR)/$(PICTURE_STAGE).def) PICTURE=$(abspath $(PICTURE_FULL)) \
	  $(call draw_script,flow/picture.tcl,$(LOG_DIR)/picture.log) || { tail -5 $(LOG_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(LOG_DIR)/picture.log
	@$(IMAGE_CONVERT) $(PICTURE_FULL) +dither -colors 128 PNG8:$(PICTURE)
	@echo "picture: $(PICTURE), $$(stat -c %s $(PICTURE)) bytes"

cellcount: $(SYNTH_NETLIST)
	tclsh flow/cell_count.tcl $(SYNTH_NETLIST) $(SC_LEF) $(MACRO_LEF)

# ============================================================================
# Testbench and models
# ============================================================================

# The testbenches run in the simulator, then on the planted faults of
# tests/cases/bench_faults.txt, each of which must fail, and again in
# Verilator, in which sign-off runs them. Every pass runs, and any can fail
# the target.
test:
	@status=0; \
	export BENCH_THREADS=$(SIM_THREADS); \
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' BENCH_SIMULATOR_LINES='$(BENCH_SIMULATOR_LINES)' \
	  bash tests/run_bench.sh || status=1; \
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' BENCH_SIMULATOR_LINES='$(BENCH_SIMULATOR_LINES)' \
	  bash tests/run_bench.sh --faults || status=1; \
	bash tests/run_bench.sh || status=1; \
	exit $$status

ifneq ($(wildcard models/model.mk),)
include models/model.mk
else
model:
	@echo "models/model.mk is missing"; exit 1
endif

# ============================================================================
# Sign-off
# ============================================================================

# Every stage is rebuilt whose inputs changed since the last run, so a clean
# checkout goes from synthesis to GDS first. Sign-off runs one whole check at a
# time on the pinned thread count.
SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN_NAME)

# The sign-off command, then the project's own checks of what it does not
# measure. Every part runs, and the target fails if any part failed.
# SIGNOFF_FLAGS passes --record or --release to the sign-off command.
SIGNOFF_FLAGS ?=

signoff: gds views
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) compact-signoff || status=1; \
	$(MAKE) links-signoff || status=1; \
	$(MAKE) fast-signoff || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# The README's test command. The patched sources and the syntheses that
# several lanes read are made first. Seven lanes that share no build folder
# then run side by side on four threads each, and each lane's log is printed
# with its time once all have ended.
#
# The function checks run on the RTL of both releases, the ECO's on its
# patched copy. The release 1.1 flow runs through scan stitching after
# global placement, and the netlist of that stage is proved equal to the
# RTL. The committed abstracts are checked against the pin plan. The compact
# derivative's flow runs through its spare stage and scan stitch, with its
# floorplan and scan check, early sign-off, supply table and the proof of its
# stitched netlist, spares included, against the patched RTL; release 1.4
# then maps its change onto the spares of that stitched database and proves
# the result. Its function checks are the ECO level's, since it has the same
# RTL and bench. Release 1.4 runs its lock, design and bench checks and its
# bench faults on the twice-patched RTL. The 1.2 GHz grade runs its lock,
# design and bench checks, its flow through placement with the trial gate,
# the floorplan and scan check, early sign-off and supply table, and the
# proof of its placed netlist against its RTL. The reset lane runs the core
# reset checks from any start on the RTL and synthesis of every level, and
# their fault cases. The mutants and coverage of the compact levels and of
# the grade are left to make signoff.
CI_THREADS := 4
CI_LOG_DIR := $(BUILD)/ci
CI_LANES   := ci-function ci-eco-function ci-release-flow ci-compact-flow ci-links-function ci-fast ci-reset

.PHONY: ci-sources $(CI_LANES)

ci:
	$(MAKE) ci-sources THREADS=$(CI_THREADS)
	@mkdir -p $(CI_LOG_DIR); \
	for lane in $(CI_LANES); do \
	  { start=$$(date +%s); $(MAKE) --no-print-directory $$lane THREADS=$(CI_THREADS) > $(CI_LOG_DIR)/$$lane.log 2>&1; \
	    echo $$? $$(( $$(date +%s) - start )) > $(CI_LOG_DIR)/$$lane.status; } & \
	done; \
	wait; \
	status=0; \
	for lane in $(CI_LANES); do \
	  echo "==== $$lane"; cat $(CI_LOG_DIR)/$$lane.log; \
	  read code seconds < $(CI_LOG_DIR)/$$lane.status || { code=1; seconds=-; }; \
	  echo "==== $$lane: exit $$code after $$seconds s"; [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

ci-sources:
	$(MAKE) $(ECO_SRC)/patched $(LINKS_SRC)/patched $(GRADE_SRC)/patched \
	  $(SYNTH_NETLIST) $(ECO_SYNTH) $(LINKS_SYNTH) $(GRADE_SYNTH)

ci-function:
	$(MAKE) test
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

ci-eco-function:
	$(MAKE) eco-test ECO_TEST_VERILATOR=0
	signoff run signoff/$(DESIGN_NAME)_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_eco

ci-release-flow:
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-fault
	$(MAKE) check-outline-fault
	$(MAKE) check-pin-plan PIN_PLAN_LEF=views/$(DESIGN_NAME).lef
	$(MAKE) check-pin-plan-fault
	$(MAKE) compact-bump-check-fault

ci-compact-flow:
	signoff run signoff/$(DESIGN_NAME)_compact.toml --only lock,design --out $(BUILD)/signoff_ci_compact
	$(MAKE) compact-ci-flow EQUIV_FOLDER=equiv_compact

# The pin group fault writes its result into the derivative's folder, which
# the compact lane may not have made yet.
ci-links-function:
	mkdir -p $(COMPACT_DIR)
	$(COMPACT_CHECK_ENV) $(MAKE) check-pin-plan PIN_PLAN_LEF=views/compact/$(DESIGN_NAME).lef
	$(MAKE) compact-pin-groups compact-pin-groups-fault COMPACT_LEF=views/compact/$(DESIGN_NAME).lef
	$(MAKE) links-test LINKS_TEST_VERILATOR=0
	signoff run signoff/$(DESIGN_NAME)_compact_eco.toml --only lock,design,bench --out $(BUILD)/signoff_ci_links
	$(COMPACT_CHECK_ENV) $(MAKE) check-pin-plan PIN_PLAN_LEF=views/links/$(DESIGN_NAME).lef
	$(MAKE) compact-pin-groups COMPACT_LEF=views/links/$(DESIGN_NAME).lef
	python3 tests/checks/lef_pins.py views/compact/$(DESIGN_NAME).lef views/links/$(DESIGN_NAME).lef
	$(MAKE) links-ci-flow EQUIV_FOLDER=equiv_links

ci-fast:
	signoff run signoff/$(GRADE_NAME).toml --only lock,design,bench --out $(BUILD)/signoff_ci_fast
	$(MAKE) fast-ci-flow EQUIV_FOLDER=equiv_fast
	$(GRADE_CHECK_ENV) $(MAKE) check-pin-plan PIN_PLAN_LEF=views/fast/$(DESIGN_NAME).lef
	python3 tests/checks/pin_groups.py views/$(DESIGN_NAME).lef views/fast/$(DESIGN_NAME).lef
	python3 tests/checks/lef_pins.py views/compact/$(DESIGN_NAME).lef views/fast/$(DESIGN_NAME).lef

# Release 1.3 has release 1.2's RTL and synthesis.
CI_RESET_DIR := $(BUILD)/ci_reset

ci-reset:
	$(MAKE) check-start-rtl CHECK_DIR=$(CI_RESET_DIR)/release
	$(MAKE) check-start-rtl CHECK_DIR=$(CI_RESET_DIR)/eco RTL_FILES="$(ECO_RTL)" CHECKED_SYNTH=$(ECO_SYNTH)
	$(MAKE) check-start-rtl CHECK_DIR=$(CI_RESET_DIR)/links RTL_FILES="$(LINKS_RTL)" CHECKED_SYNTH=$(LINKS_SYNTH)
	$(MAKE) check-start-rtl CHECK_DIR=$(CI_RESET_DIR)/fast RTL_FILES="$(GRADE_RTL)" CHECKED_SYNTH=$(GRADE_SYNTH) \
	  CHECK_SDC_DIR=$(GRADE_SDC_DIR) CHECK_PERIOD_NS=$(GRADE_PERIOD_NS)

clean-flow:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR) $(BUILD)/equiv $(BUILD)/signoff_early

# ============================================================================
# Own checks
# ============================================================================

include tests/checks/checks.mk

include tests/checks/start_state.mk

include tests/checks/layout_checks.mk

include tests/checks/views.mk

# ============================================================================
# Release 1.2, the trailer ECO
# ============================================================================

include eco/eco.mk

# ============================================================================
# Release 1.3, the compact derivative
# ============================================================================

include compact/compact.mk

# ============================================================================
# Release 1.4, links-only records on the compact derivative
# ============================================================================

include links/links.mk

# ============================================================================
# Release 1.5, the 1.2 GHz speed grade
# ============================================================================

include fast/fast.mk
