# ============================================================================
# Makefile    Synthesis, layout and sign-off of Chirchiq-LTL
# ============================================================================

DESIGN_NAME := chirchiq_ltl
BUILD       := build

export DESIGN_NAME

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: ci all synth floorplan taps pdn scan gplace stitch place cts route \
        check-floorplan check-floorplan-fault early equiv ci-flow picture cellcount \
        test model signoff clean-flow FORCE

all: route

# ============================================================================
# Platform
# ============================================================================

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
# differ, so its date moves only then.
# $(call hash_inputs,FILES,SETTINGS)
define hash_inputs
@mkdir -p $(dir $@)
@{ sha256sum $(1) && printf '%s\n' $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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

FLOW_COMMON := flow/open.tcl flow/checks.tcl flow/netlist.tcl $(SDC_FILES) \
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
	@grep -E '^(outline|utilization|scan|stitch|macros):' $(LOG_DIR)/$(2).log || true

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

# The final database and GDS follow as one more flow_stage call.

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

PICTURE_STAGE ?= 9_route

picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	@PICTURE_DEF=$(abspath $(FLOW_DIR)/$(PICTURE_STAGE).def) PICTURE=$(abspath $(REPORTS_DIR)/$(PICTURE_STAGE).png) \
	  $(call draw_script,flow/picture.tcl,$(LOG_DIR)/picture.log) || { tail -5 $(LOG_DIR)/picture.log; exit 1; }
	@echo "picture: $(REPORTS_DIR)/$(PICTURE_STAGE).png"

cellcount: $(SYNTH_NETLIST)
	tclsh flow/cell_count.tcl $(SYNTH_NETLIST) $(SC_LEF) $(MACRO_LEF)

# ============================================================================
# Testbench and models
# ============================================================================

test:
	@if [ -f tests/bench.mk ]; then $(MAKE) -f tests/bench.mk; \
	elif [ -f tests/run_bench.sh ]; then bash tests/run_bench.sh; \
	else echo "no testbench runner in tests/"; exit 1; fi

ifneq ($(wildcard models/model.mk),)
include models/model.mk
else
model:
	@echo "models/model.mk is missing"; exit 1
endif

# ============================================================================
# Sign-off
# ============================================================================

# The flow ends at detailed routing for now. The final database and its GDS
# join the stage list above, and this target then runs signoff on them.
signoff: route
	@echo "signoff: the layout stops at detailed routing, so there is no final database or GDS to sign off"
	@exit 1

# ============================================================================
# Continuous integration
# ============================================================================

# The README's test command. The function checks run on the RTL, the flow
# runs through scan stitching after global placement, and the netlist of that
# stage is proved equal to the RTL.
ci:
	$(MAKE) test
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants --out $(BUILD)/signoff_ci
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-fault

clean-flow:
	rm -rf $(FLOW_DIR) $(BUILD)/equiv $(BUILD)/signoff_early
