# ============================================================================
# spare_eco.mk    Release 1.4's change on the derivative's spare cells
# ============================================================================

# The links-only change mapped onto the compact derivative's spares and
# made in metal alone. The level is now laid out anew by the derivative's
# flow (links/links.mk), so this file is not included in the build or CI.
# Its rules ran, included from links/links.mk, up to commit af5624e.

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
