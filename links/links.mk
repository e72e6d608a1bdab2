# ============================================================================
# links.mk    Release 1.4, links-only records as a metal-only ECO on the
#             compact derivative
# ============================================================================

# The second RTL and bench patches are applied after release 1.2's to copies
# in the build folder. The change is made on the derivative's routed
# database in metal alone, on its spare cells. Releases 1.1, 1.2 and 1.3
# stay as they are.

LINKS_NAME      := $(DESIGN_NAME)_compact_eco
LINKS_DIR       := $(BUILD)/links
LINKS_SRC       := $(LINKS_DIR)/src
LINKS_FLOW_DIR  ?= $(LINKS_DIR)/flow
LINKS_LOG_DIR   := $(LINKS_FLOW_DIR)/logs
LINKS_REPORTS   := $(LINKS_FLOW_DIR)/reports
LINKS_VIEWS_DIR := $(LINKS_DIR)/views
LINKS_PATCHES   := eco/rtl.patch eco/tb.patch links/rtl.patch $(wildcard links/tb.patch)
LINKS_RTL       := $(addprefix $(LINKS_SRC)/,$(call design_list,files))
LINKS_SYNTH     := $(LINKS_DIR)/synth/$(DESIGN_NAME).v
LINKS_START     ?= $(COMPACT_FLOW_DIR)/final

.PHONY: links-src links-synth links-test links-cones

# ============================================================================
# Twice-patched sources
# ============================================================================

$(LINKS_DIR)/src.inputs: FORCE
	$(call hash_inputs,$(LINKS_PATCHES) $(RTL_FILES) $(sort $(wildcard tb/*.sv)),)

$(LINKS_SRC)/patched: $(LINKS_DIR)/src.inputs
	@rm -rf $(LINKS_SRC) && mkdir -p $(LINKS_SRC)
	@cp -r rtl tb $(LINKS_SRC)/
	@for patch in $(LINKS_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(LINKS_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

links-src: $(LINKS_SRC)/patched

# The twice-patched bench on the twice-patched RTL, in the simulator and then
# in Verilator, and the planted faults of the change
LINKS_TEST_VERILATOR ?= 1

links-test: $(LINKS_SRC)/patched
	@status=0; \
	export BENCH_THREADS=$(SIM_THREADS) BENCH_DESIGN=links/design.json BENCH_CONFIG=signoff/$(LINKS_NAME).toml \
	  BENCH_FAULTS=links/bench_faults.txt BENCH_OUT=$(LINKS_DIR)/bench; \
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' BENCH_SIMULATOR_LINES='$(BENCH_SIMULATOR_LINES)' \
	  bash tests/run_bench.sh || status=1; \
	if [ -f links/bench_faults.txt ]; then \
	  BENCH_SIMULATOR='$(BENCH_SIMULATOR)' BENCH_SIMULATOR_LINES='$(BENCH_SIMULATOR_LINES)' \
	    bash tests/run_bench.sh --faults || status=1; \
	fi; \
	if [ "$(LINKS_TEST_VERILATOR)" = 1 ]; then bash tests/run_bench.sh || status=1; fi; \
	exit $$status

# ============================================================================
# Synthesis of the twice-patched RTL
# ============================================================================

$(LINKS_DIR)/synth/synth.inputs: FORCE | $(LINKS_SRC)/patched
	$(call hash_inputs,$(LINKS_RTL) $(SYNTH_SCRIPT) constraints/func.sdc constraints/common.sdc $(SYNTH_LIB_FILES),\
	  "$(SYNTH_VERSION)" "$(DONT_USE_CELLS)")

$(LINKS_SYNTH): private export SYNTH_DIR := $(LINKS_DIR)/synth
$(LINKS_SYNTH): private export RTL_FILES := $(LINKS_RTL)
$(LINKS_SYNTH): $(LINKS_DIR)/synth/synth.inputs
	@mkdir -p $(LINKS_LOG_DIR)
	@echo "== synthesis of the twice-patched RTL"
	@rm -rf $(LINKS_DIR)/synth/stages
	@$(call synthesize,$(LINKS_LOG_DIR)/synth.log) || { tail -30 $(LINKS_LOG_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(LINKS_LOG_DIR)/synth.log || true

links-synth: $(LINKS_SYNTH)

# ============================================================================
# The changed logic
# ============================================================================

# The changed registers' cones of the new synthesis, matched against the
# derivative's netlist by simulation. Before the output buffers are placed,
# the scan outputs are joined to their last flops by assignments, which the
# plan does not read and does not need, since it compares no scan output.
$(LINKS_FLOW_DIR)/1_cones.inputs: FORCE | $(LINKS_SYNTH) $(LINKS_START).odb
	$(call hash_inputs,flow/eco_cones.py $(LINKS_SYNTH) $(LINKS_START).v $(LIB_FILES),)

$(LINKS_FLOW_DIR)/1_cones/plan.json: $(LINKS_FLOW_DIR)/1_cones.inputs
	@mkdir -p $(dir $@) $(LINKS_LOG_DIR)
	@echo "== links cones"
	@sed '/^ *assign scan_out\[[0-9]*\] = /d' $(LINKS_START).v > $(dir $@)start.v
	@ECO_SKIP_REGISTERS="spare_*" python3 flow/eco_cones.py --old $(dir $@)start.v --new $(LINKS_SYNTH) --out $(dir $@) \
	  > $(LINKS_LOG_DIR)/1_cones.log 2>&1 || { tail -30 $(LINKS_LOG_DIR)/1_cones.log; exit 1; }
	@grep -E '^eco:' $(LINKS_LOG_DIR)/1_cones.log

links-cones: $(LINKS_FLOW_DIR)/1_cones/plan.json

# The plan's gates as a module, mapped by synthesis onto the spare types alone
LINKS_MAP_DIR := $(LINKS_FLOW_DIR)/2_map

$(LINKS_MAP_DIR)/map.inputs: FORCE | $(LINKS_FLOW_DIR)/1_cones/plan.json
	$(call hash_inputs,links/spare_map.py flow/eco_cones.py $(LINKS_FLOW_DIR)/1_cones/plan.json $(SYNTH_LIB_FILES),\
	  "$(SYNTH_VERSION)")

$(LINKS_MAP_DIR)/mapped.json: $(LINKS_MAP_DIR)/map.inputs
	@mkdir -p $(LINKS_MAP_DIR) $(LINKS_LOG_DIR)
	@echo "== links map"
	@python3 links/spare_map.py --plan $(LINKS_FLOW_DIR)/1_cones/plan.json --liberty $(SYNTH_LIB_FILES) \
	  --dont-use $(LINKS_MAP_DIR)/dont_use.txt --module $(LINKS_MAP_DIR)/patch.v
	@$(call map_to_spares,$(LINKS_MAP_DIR)/patch.v,$(LINKS_MAP_DIR)/dont_use.txt,$(LINKS_MAP_DIR)/mapped.v,\
	  $(LINKS_LOG_DIR)/2_map.log) || { tail -20 $(LINKS_LOG_DIR)/2_map.log; exit 1; }
	@python3 links/spare_map.py --plan $(LINKS_FLOW_DIR)/1_cones/plan.json --liberty $(SYNTH_LIB_FILES) \
	  --mapped $(LINKS_MAP_DIR)/mapped.v --out $@

links-map: $(LINKS_MAP_DIR)/mapped.json

# ============================================================================
# Layout stages
# ============================================================================

LINKS_SETTINGS := FAST_LIB_FILES="$(FAST_LIB_FILES)" CLOCK_TREE_BUILT=1 ECO_START=$(LINKS_FLOW_DIR)/0_start \
                  REPORTS_DIR=$(LINKS_REPORTS)

# Records of the start's nets and cells
$(LINKS_FLOW_DIR)/0_start.inputs: FORCE | $(LINKS_START).odb
	$(call hash_inputs,flow/eco_start.tcl flow/eco_nets.tcl $(FLOW_COMMON) $(LINKS_START).odb,$(FLOW_SETTINGS))

$(LINKS_FLOW_DIR)/0_start.nets: $(LINKS_FLOW_DIR)/0_start.inputs
	@mkdir -p $(LINKS_REPORTS) $(LINKS_LOG_DIR)
	@echo "== links start records"
	@INPUT_DB=$(LINKS_START).odb OUTPUT=$(LINKS_FLOW_DIR)/0_start $(LINKS_SETTINGS) \
	  $(call route_script,flow/eco_start.tcl,$(LINKS_LOG_DIR)/0_start.log) \
	  || { tail -30 $(LINKS_LOG_DIR)/0_start.log; exit 1; }
	@grep -E '^eco:' $(LINKS_LOG_DIR)/0_start.log

# The unused spares, the clock leaves and the pins of the change's nets,
# and the assignment by distance
$(LINKS_FLOW_DIR)/3_assign.inputs: FORCE | $(LINKS_MAP_DIR)/mapped.json $(LINKS_START).odb
	$(call hash_inputs,links/spare_sites.tcl links/spare_assign.py $(FLOW_COMMON) $(LINKS_START).odb \
	  $(LINKS_MAP_DIR)/mapped.json,$(FLOW_SETTINGS))

$(LINKS_FLOW_DIR)/3_assign.tcl: $(LINKS_FLOW_DIR)/3_assign.inputs
	@mkdir -p $(LINKS_REPORTS) $(LINKS_LOG_DIR)
	@echo "== links assign"
	@INPUT_DB=$(LINKS_START).odb LINKS_NETS=$(LINKS_MAP_DIR)/mapped.nets LINKS_SITES=$(LINKS_FLOW_DIR)/3_sites.json \
	  $(LINKS_SETTINGS) $(call route_script,links/spare_sites.tcl,$(LINKS_LOG_DIR)/3_sites.log) \
	  || { tail -30 $(LINKS_LOG_DIR)/3_sites.log; exit 1; }
	@python3 links/spare_assign.py --mapped $(LINKS_MAP_DIR)/mapped.json --sites $(LINKS_FLOW_DIR)/3_sites.json \
	  --out $@ --report $(LINKS_REPORTS)/spares_used.rpt

links-assign: $(LINKS_FLOW_DIR)/3_assign.tcl

# $(call links_stage,TARGET,CHECKPOINT,PREVIOUS,SCRIPT,MORE INPUTS)
define links_stage
$(LINKS_FLOW_DIR)/$(2).inputs: FORCE | $(3) $(5) $(LINKS_FLOW_DIR)/0_start.nets
	$$(call hash_inputs,$(4) $(5) flow/eco_nets.tcl $(FLOW_COMMON) $(3) $(LINKS_FLOW_DIR)/0_start.nets,$(FLOW_SETTINGS))

$(LINKS_FLOW_DIR)/$(2).odb: $(LINKS_FLOW_DIR)/$(2).inputs
	@mkdir -p $(LINKS_REPORTS) $(LINKS_LOG_DIR)
	@echo "== links $(1)"
	@INPUT_DB=$(3) OUTPUT=$(LINKS_FLOW_DIR)/$(2) $(LINKS_SETTINGS) \
	  $$(call route_script,$(4),$(LINKS_LOG_DIR)/$(2).log) || { tail -30 $(LINKS_LOG_DIR)/$(2).log; exit 1; }
	@grep -E '^(eco|edit|route|repair|hold|antennas|fillers|links):' $(LINKS_LOG_DIR)/$(2).log || true

links-$(1): $(LINKS_FLOW_DIR)/$(2).odb
endef

$(eval $(call links_stage,edit,4_edit,$(LINKS_START).odb,links/spare_edit.tcl,$(LINKS_FLOW_DIR)/3_assign.tcl))
$(LINKS_FLOW_DIR)/4_edit.odb: private export LINKS_ASSIGNMENT := $(LINKS_FLOW_DIR)/3_assign.tcl
$(eval $(call links_stage,route,5_route,$(LINKS_FLOW_DIR)/4_edit.odb,links/spare_route.tcl))
$(eval $(call links_stage,repair,6_repair,$(LINKS_FLOW_DIR)/5_route.odb,links/spare_repair.tcl))
$(eval $(call links_stage,final,final,$(LINKS_FLOW_DIR)/6_repair.odb,flow/final.tcl,flow/netlist.tcl))

# ============================================================================
# Proof of the edited netlist
# ============================================================================

# The netlist with the change on the spares against the twice-patched RTL.
# The proof pairs registers by name, so it reads a copy in which each used
# spare flop carries its register's name.
LINKS_EQUIV_NETLIST ?= $(LINKS_FLOW_DIR)/4_edit.v
LINKS_EQUIV_LOG     ?= $(LINKS_LOG_DIR)/equiv.log
LINKS_EQUIV_DIR     := $(LINKS_FLOW_DIR)/equiv

.PHONY: links-equiv links-equiv-fault links-map links-assign

links-equiv: private SYNTH_DIR := $(LINKS_DIR)/synth
links-equiv: private RTL_FILES := $(LINKS_RTL)
links-equiv: $(LINKS_FLOW_DIR)/4_edit.odb $(LINKS_SRC)/patched
	@mkdir -p $(LINKS_LOG_DIR) $(LINKS_EQUIV_DIR)
	@echo "== equivalence of $(LINKS_EQUIV_NETLIST) and the twice-patched RTL"
	@python3 links/equiv_names.py $(LINKS_FLOW_DIR)/3_assign.tcl $(LINKS_EQUIV_NETLIST) $(LINKS_EQUIV_DIR)/named.v
	@$(call prove_equal,$(abspath $(LINKS_EQUIV_DIR)/named.v),$(abspath $(LINKS_EQUIV_LOG))) \
	  ; status=$$?; tail -1 $(abspath $(LINKS_EQUIV_LOG)); exit $$status

# A copy of the edited netlist with one used spare wired wrong: an input of
# the gate that drives the occupancy count's first bit goes back to its
# group's tie net. The proof must find the difference.
links-equiv-fault: $(LINKS_FLOW_DIR)/4_edit.odb
	@mkdir -p $(LINKS_EQUIV_DIR)
	@python3 links/spare_fault.py $(LINKS_FLOW_DIR)/3_assign.tcl $(LINKS_FLOW_DIR)/4_edit.v \
	  $(LINKS_EQUIV_DIR)/4_edit_fault.v
	@! $(MAKE) --no-print-directory links-equiv LINKS_EQUIV_NETLIST=$(LINKS_EQUIV_DIR)/4_edit_fault.v \
	  LINKS_EQUIV_LOG=$(LINKS_EQUIV_DIR)/equiv_fault.log
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LINKS_EQUIV_DIR)/equiv_fault.log \
	  || { echo "FAIL  the proof did not end on a difference"; exit 1; }
	@echo "ok    the proof fails on the edited netlist with one spare wired wrong"

# ============================================================================
# GDS and views
# ============================================================================

$(LINKS_FLOW_DIR)/gds.inputs: FORCE | $(LINKS_FLOW_DIR)/final.odb
	$(call hash_inputs,$(LINKS_FLOW_DIR)/final.def flow/gds.py $(CELL_GDS_FILES) $(KLAYOUT_TECH_FILE),"$(GDS_ALLOW_EMPTY)")

$(LINKS_FLOW_DIR)/final.gds: $(LINKS_FLOW_DIR)/gds.inputs
	@echo "== links gds"
	@$(PYTHON_EXE) flow/gds.py $(DESIGN_NAME) $(LINKS_FLOW_DIR)/final.def $@ > $(LINKS_LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LINKS_LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LINKS_LOG_DIR)/gds.log

links-gds: $(LINKS_FLOW_DIR)/final.gds

# The views keep the macro name chirchiq_ltl and release 1.3's pins.
LINKS_VIEWS_COMMIT := VIEWS_COMMIT="make links-views-commit copies it into views/links/."

links-views: $(LINKS_FLOW_DIR)/final.odb
	$(LINKS_VIEWS_COMMIT) $(MAKE) views VIEW_LAYOUT=$(LINKS_FLOW_DIR)/final VIEWS_DIR=$(LINKS_VIEWS_DIR)

links: links-gds links-views

# Release 1.4's abstract and models are committed to views/links/, with the
# renewed spare list
links-views-commit: $(LINKS_FLOW_DIR)/final.odb
	$(LINKS_VIEWS_COMMIT) $(MAKE) views VIEW_LAYOUT=$(LINKS_FLOW_DIR)/final VIEWS_DIR=$(LINKS_VIEWS_DIR)
	$(MAKE) links-spares-check
	@mkdir -p views/links
	cp $(addprefix $(LINKS_VIEWS_DIR)/$(DESIGN_NAME),.lef _ss.lib _ff.lib) $(LINKS_CHECK_DIR)/spares.txt views/links/

# The picture of release 1.4, drawn as the releases' with the used spares
# marked, kept as a copy of 128 colours for the README
LINKS_PICTURE      := runs/layout-1.4.png
LINKS_PICTURE_FULL := $(LINKS_LOG_DIR)/picture_full.png

.PHONY: links links-gds links-views links-views-commit links-picture

links-picture: $(LINKS_FLOW_DIR)/final.odb
	@mkdir -p $(LINKS_LOG_DIR)
	@awk '{print $$1}' $(LINKS_USES) > $(LINKS_LOG_DIR)/picture_marked.txt
	@PICTURE_DEF=$(abspath $(LINKS_FLOW_DIR)/final.def) PICTURE=$(abspath $(LINKS_PICTURE_FULL)) \
	  PICTURE_MARKED=$(abspath $(LINKS_LOG_DIR)/picture_marked.txt) PICTURE_MARK_LABEL="used spare" \
	  $(call draw_script,flow/picture.tcl,$(LINKS_LOG_DIR)/picture.log) \
	  || { tail -5 $(LINKS_LOG_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(LINKS_LOG_DIR)/picture.log
	@$(IMAGE_CONVERT) $(LINKS_PICTURE_FULL) +dither -colors 128 PNG8:$(LINKS_PICTURE)
	@echo "picture: $(LINKS_PICTURE), $$(stat -c %s $(LINKS_PICTURE)) bytes"

# ============================================================================
# Own checks
# ============================================================================

LINKS_CHECK_DIR := $(LINKS_DIR)/checks3
LINKS_USES      := $(LINKS_FLOW_DIR)/4_edit.uses $(LINKS_FLOW_DIR)/6_repair.uses

# The spare check renewed: every used spare with its use and clock, every
# unused spare still whole and tied, the count of used spares that of the
# mapped change and the repair, and the list for the release. It must fail
# on the derivative's database, where none of the listed spares is used.
.PHONY: links-spares-check links-spares-check-fault

links-spares-check: $(LINKS_FLOW_DIR)/final.odb
	@mkdir -p $(LINKS_CHECK_DIR)
	@CHECKED_DB=$(LINKS_FLOW_DIR)/final.odb SPARE_LIST=$(LINKS_CHECK_DIR)/spares.txt SPARE_USES="$(LINKS_USES)" \
	  $(call route_script,tests/checks/spare_check.tcl,$(LINKS_CHECK_DIR)/spares.log) \
	  ; status=$$?; grep -E '^(ok|FAIL|      )' $(LINKS_CHECK_DIR)/spares.log; exit $$status
	@expected=$$(($$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(len(d["gates"]) + len(d["flops"]))' \
	  $(LINKS_MAP_DIR)/mapped.json) + $$(grep -c . $(LINKS_FLOW_DIR)/6_repair.uses || true))); \
	  listed=$$(cat $(LINKS_USES) | grep -c .); \
	  if [ $$expected -ne $$listed ]; then echo "FAIL  count          $$listed used spares, $$expected mapped and repaired"; exit 1; fi; \
	  echo "ok    count          $$listed used spares: the mapped change's gates and flops and the repair's buffers"

links-spares-check-fault: $(LINKS_FLOW_DIR)/final.odb
	@mkdir -p $(LINKS_CHECK_DIR)
	@! CHECKED_DB=$(COMPACT_FLOW_DIR)/final.odb SPARE_USES="$(LINKS_USES)" \
	  $(call route_script,tests/checks/spare_check.tcl,$(LINKS_CHECK_DIR)/spares_fault.log)
	@grep -q '^FAIL  used' $(LINKS_CHECK_DIR)/spares_fault.log
	@echo "ok    the renewed spare check fails on the derivative's database, where the listed spares are unused"

# ============================================================================
# Continuous integration
# ============================================================================

# The mapping onto the spares of the derivative's stitched database, which
# CI builds, with the proof of the edited netlist and its fault. The stages
# run in a folder of their own.
.PHONY: links-ci-flow

links-ci-flow:
	LINKS_GLOBAL_START=1 $(MAKE) links-equiv links-equiv-fault LINKS_FLOW_DIR=$(LINKS_DIR)/ci_flow \
	  LINKS_START=$(COMPACT_FLOW_DIR)/6_stitch


# ============================================================================
# Records
# ============================================================================

# Hold at FF and setup at SS of every flop on a clock leaf that a spare flop
# leaves or joins, on the derivative's layout and on release 1.4's
.PHONY: links-leaf-hold

links-leaf-hold: $(LINKS_FLOW_DIR)/final.odb
	@mkdir -p $(LINKS_REPORTS) $(LINKS_LOG_DIR)
	@for stage in start final; do \
	  db=$(LINKS_START).odb; leaves=; \
	  [ $$stage = final ] && db=$(LINKS_FLOW_DIR)/final.odb && leaves=LINKS_LEAVES=$(LINKS_REPORTS)/leaf_hold_start.leaves; \
	  env $$leaves INPUT_DB=$$db OUTPUT=$(LINKS_REPORTS)/leaf_hold_$$stage LINKS_ASSIGNMENT=$(LINKS_FLOW_DIR)/3_assign.tcl \
	    $(LINKS_SETTINGS) $(call route_script,links/leaf_hold.tcl,$(LINKS_LOG_DIR)/leaf_hold_$$stage.log) \
	    || { tail -5 $(LINKS_LOG_DIR)/leaf_hold_$$stage.log; exit 1; }; \
	  grep '^links:' $(LINKS_LOG_DIR)/leaf_hold_$$stage.log; \
	done
	@join -a 1 -a 2 -e - -o 0,1.2,2.2,1.3,2.3 -1 1 -2 1 \
	  <(awk '!/^#/ {print $$1"|"$$2, $$3, $$4}' $(LINKS_REPORTS)/leaf_hold_start.rpt | sort) \
	  <(awk '!/^#/ {print $$1"|"$$2, $$3, $$4}' $(LINKS_REPORTS)/leaf_hold_final.rpt | sort) \
	  > $(LINKS_REPORTS)/leaf_hold.txt
	@echo "links: $$(wc -l < $(LINKS_REPORTS)/leaf_hold.txt) flops on moved leaves in $(LINKS_REPORTS)/leaf_hold.txt"

# The new abstract's pin groups against release 1.2's, as for the
# derivative, and its pins against release 1.3's committed abstract. Both
# must fail against release 1.0's abstract.
LINKS_LEF := $(LINKS_VIEWS_DIR)/$(DESIGN_NAME).lef

.PHONY: links-pin-groups links-pin-groups-fault links-pins links-pins-fault

links-pin-groups: $(LINKS_LEF)
	@python3 tests/checks/pin_groups.py views/$(DESIGN_NAME).lef $(LINKS_LEF)

links-pin-groups-fault: $(LINKS_LEF)
	@mkdir -p $(LINKS_CHECK_DIR)
	@! python3 tests/checks/pin_groups.py tests/cases/release_1_0.lef $(LINKS_LEF) > $(LINKS_CHECK_DIR)/pin_groups_fault.txt
	@grep -q '^FAIL  config' $(LINKS_CHECK_DIR)/pin_groups_fault.txt
	@echo "ok    the pin group check fails against the release 1.0 abstract"

links-pins: $(LINKS_LEF)
	@python3 tests/checks/lef_pins.py views/compact/$(DESIGN_NAME).lef $(LINKS_LEF)

links-pins-fault: $(LINKS_LEF)
	@mkdir -p $(LINKS_CHECK_DIR)
	@! python3 tests/checks/lef_pins.py tests/cases/release_1_0.lef $(LINKS_LEF) > $(LINKS_CHECK_DIR)/pins_fault.txt
	@grep -q '^FAIL  [0-9]* pins differ' $(LINKS_CHECK_DIR)/pins_fault.txt
	@echo "ok    the pin comparison fails against the release 1.0 abstract"

# The trailer check with +links on the twice-patched RTL, its synthesis and
# the final netlist: every kept record at 17 and 18 cycles, no dropped one
# at the port, the trailers marked and on time, with FORMAT at 0 to 3
LINKS_TRAILER := TRAILER_RTL_FILES="$(LINKS_RTL)" TRAILER_ARGS=+links

.PHONY: links-check links-check-fault

links-check: $(LINKS_SRC)/patched $(LINKS_SYNTH) $(LINKS_FLOW_DIR)/final.odb
	@status=0; \
	$(MAKE) check-trailer-rtl check-trailer-eco $(LINKS_TRAILER) ECO_NETLIST=$(LINKS_SYNTH) \
	  CHECK_DIR=$(LINKS_DIR)/checks || status=1; \
	$(MAKE) check-trailer-eco $(LINKS_TRAILER) ECO_NETLIST=$(LINKS_FLOW_DIR)/final.v \
	  CHECK_DIR=$(LINKS_DIR)/checks_final || status=1; \
	exit $$status

# $(call links_fault,NAME,EDIT OF link_output.sv,MESSAGE,DESCRIPTION): the
# check on a copy of the twice-patched RTL with one edit, which must fail
# with the message
define links_fault
@folder=$(LINKS_CHECK_DIR)/fault_$(1); \
$(call check_prepare,rtl,$$folder) && \
mkdir -p $$folder/rtl && cp $(LINKS_RTL) $$folder/rtl/ && \
sed -i '$(2)' $$folder/rtl/link_output.sv && \
! cmp -s $$folder/rtl/link_output.sv $(LINKS_SRC)/rtl/link_output.sv && \
printf '%s\n' $(CHECK_RTL_MODELS) $(addprefix $$folder/rtl/,$(notdir $(LINKS_RTL))) $(TRAILER_SOURCES) \
  > $$folder/files.f && \
$(call trailer_tap,rtl,$$folder) && \
! ( $(call check_run,$$folder,trailer_check,+links,$(TRAILER_REPORT)) ) && \
grep -qE '^TRAILER ERROR.*$(3)' $$folder/run.log && \
echo "ok    the links check fails on $(4)"
endef

# Three copies: the drop reads the linked frame's decision in place of the
# entry of the record's own frame, a dropped record still enters the queue,
# and the trailer of a links-only frame is not marked
links-check-fault: RTL_FILES := $(LINKS_RTL)
links-check-fault: $(LINKS_SRC)/patched
	$(call links_fault,frame,s/(record_data\[0\] ? links_odd : links_even)/links_frame/,dropped seed [0-9a-f]+ of frame [0-9]+ reached the port,a drop that follows the linked frame)
	$(call links_fault,queue,s/(record_valid && !record_drop) || token_arrive/record_valid || token_arrive/,dropped seed [0-9a-f]+ of frame [0-9]+ reached the port,a dropped record that enters the queue)
	$(call links_fault,mark,s/trailer_links <= links_frame;/trailer_links <= 1'\''b0;/,expected the trailer of frame,an unmarked links-only trailer)

# ============================================================================
# Own checks of the level
# ============================================================================

# The project's own checks on release 1.4's netlists and database, with the
# twice-patched RTL and bench. The ECO leaves every chain as the derivative
# stitched it, so the scan check reads the derivative's stitch report, and
# utilization is judged from the derivative's stages to the new final. The
# idle ratio is measured with both FORMAT enables set.
LINKS_UTIL_FROM := $(shell realpath -m --relative-to=$(LINKS_FLOW_DIR) $(COMPACT_FLOW_DIR))

LINKS_CHECK_SETTINGS := CHECKED_FLOW=$(LINKS_FLOW_DIR) CHECKED_DESIGN=links/design.json CHECKED_SYNTH=$(LINKS_SYNTH) \
                        CHECK_DIR=$(LINKS_DIR)/checks LAYOUT_CHECK_DIR=$(LINKS_DIR)/checks2 \
                        REPORTS_DIR=$(COMPACT_REPORTS) CLONE_STAGE=4_edit \
                        UTIL_STAGES="$(addprefix $(LINKS_UTIL_FROM)/,4_scan 5_gplace 7_place) final" \
                        UTIL_TARGET=67.4 IDLE_FORMAT=3 VIEW_LAYOUT=$(LINKS_FLOW_DIR)/final VIEWS_DIR=$(LINKS_VIEWS_DIR)

.PHONY: links-checks links-signoff

links-checks: $(LINKS_SRC)/patched $(LINKS_SYNTH) $(LINKS_FLOW_DIR)/final.odb
	@status=0; \
	$(MAKE) -k checks layout-checks $(LINKS_CHECK_SETTINGS) RTL_FILES="$(LINKS_RTL)" || status=1; \
	$(COMPACT_CHECK_ENV) $(MAKE) -k check-views check-pin-plan $(LINKS_CHECK_SETTINGS) || status=1; \
	$(MAKE) -k links-check links-check-fault || status=1; \
	$(MAKE) -k links-pin-groups links-pin-groups-fault links-pins links-pins-fault \
	  links-spares-check links-spares-check-fault || status=1; \
	exit $$status

links-signoff: links-gds links-views
	@status=0; \
	signoff run signoff/$(LINKS_NAME).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(LINKS_NAME) \
	  || status=1; \
	$(MAKE) links-checks || status=1; \
	exit $$status

# The half ownership model with the links-only decision written into its
# parity's entry at the swap, before the older frame of that parity has left
# the link stage. The model must find a record that reads the later frame's
# decision.
LINKS_MODEL_FAULT := $(LINKS_DIR)/model_fault

.PHONY: links-model-fault

links-model-fault:
	@mkdir -p $(LINKS_MODEL_FAULT)
	@sed -e '/ctrl.links_table\[parity(ctrl.clear_frame)\] := ctrl.links_frame;/d' \
	  -e 's/^    ctrl.links_frame   := format_on & links_on;/&\n    ctrl.links_table[parity(ctrl.linked_frame)] := ctrl.links_frame;/' \
	  models/half_ownership.m > $(LINKS_MODEL_FAULT)/half_ownership.m
	@[ $$(grep -c 'links_table\[parity(ctrl.linked_frame)\]' $(LINKS_MODEL_FAULT)/half_ownership.m) = 1 ] \
	  && ! grep -q 'links_table\[parity(ctrl.clear_frame)\]' $(LINKS_MODEL_FAULT)/half_ownership.m \
	  || { echo "FAIL  the fault was not planted"; exit 1; }
	@$(MAKE) --no-print-directory $(LINKS_MODEL_FAULT)/half_ownership MODEL_SRC=$(LINKS_MODEL_FAULT) \
	  MODEL_OUT=$(LINKS_MODEL_FAULT) > $(LINKS_MODEL_FAULT)/build.log 2>&1 \
	  || { tail -5 $(LINKS_MODEL_FAULT)/build.log; exit 1; }
	@! timeout $(MODEL_TIMEOUT) $(LINKS_MODEL_FAULT)/half_ownership > $(LINKS_MODEL_FAULT)/run.log 2>&1
	@grep -q "record read another frame's links-only decision" $(LINKS_MODEL_FAULT)/run.log \
	  || { echo "FAIL  the model did not find the early write"; exit 1; }
	@echo "ok    the model fails with the links-only decision written at the swap"

# Further draws of the sign-off DRC on the 1.4 GDS, each with its own seed
# and folder, and the windows that they and the whole run cover together,
# on the derivative's grid. Seeds 10 and 11 are drawn too, because the
# first nine leave three used spares in a window never checked.
LINKS_DRC_THREADS ?= $(THREADS)
LINKS_DRC_SEEDS   ?= $(DRC_SEEDS) 10 11
LINKS_DRC_FOLDERS := $(BUILD)/signoff/$(LINKS_NAME) $(foreach seed,$(LINKS_DRC_SEEDS),$(BUILD)/signoff_links_drc_s$(seed))

.PHONY: links-drc-draws links-drc-windows

links-drc-draws: $(LINKS_FLOW_DIR)/final.gds
	@mkdir -p $(LINKS_LOG_DIR)
	@for seed in $(LINKS_DRC_SEEDS); do \
	  signoff run signoff/$(LINKS_NAME).toml --only drc --seed $$seed -j $(LINKS_DRC_THREADS) \
	    --out $(BUILD)/signoff_links_drc_s$$seed > $(LINKS_LOG_DIR)/drc_s$$seed.log 2>&1; \
	  tail -1 $(LINKS_LOG_DIR)/drc_s$$seed.log; \
	done
	$(MAKE) links-drc-windows

# The windows report is kept, and the used spares and rerouted nets that
# stand in a window never checked are listed from it.
links-drc-windows:
	@mkdir -p $(LINKS_REPORTS)
	@$(MAKE) --no-print-directory drc-windows CHECKED_FLOW=$(LINKS_FLOW_DIR) DRC_FOLDERS="$(LINKS_DRC_FOLDERS)" \
	  DRC_GRID_OPTION="--grid $(COMPACT_DRC_GRID)" | tee $(LINKS_REPORTS)/drc_windows.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	@cat $(LINKS_USES) > $(LINKS_REPORTS)/drc_uses.in
	@python3 links/window_uses.py $(LINKS_REPORTS)/drc_windows.txt $(LINKS_FLOW_DIR)/final.def \
	  $(LINKS_REPORTS)/drc_uses.in $(LINKS_FLOW_DIR)/6_repair.changed | tee $(LINKS_REPORTS)/drc_uses.txt
