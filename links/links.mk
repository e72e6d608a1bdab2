# ============================================================================
# links.mk    Release 1.4, links-only records on the compact derivative
# ============================================================================

# The second RTL and bench patches are applied after release 1.2's to copies
# in the build folder. The twice-patched RTL is laid out anew by the compact
# derivative's flow, on its outline, pins, grid and spares.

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

.PHONY: links-src links-synth links-test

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
# Layout
# ============================================================================

# Each target links-NAME is the derivative's target compact-NAME with the
# settings below, in the level's own folder. The idle ratio is measured
# with both FORMAT enables set.
LINKS_DRC_SEEDS ?= $(DRC_SEEDS) 10 11

LINKS_LAYOUT := COMPACT_NAME=$(LINKS_NAME) COMPACT_TAG=links COMPACT_DIR=$(LINKS_DIR) COMPACT_SRC=$(LINKS_SRC) \
                COMPACT_RTL="$(LINKS_RTL)" COMPACT_SYNTH=$(LINKS_SYNTH) COMPACT_DESIGN=links/design.json \
                COMPACT_VIEWS_FOLDER=views/links COMPACT_PICTURE=runs/layout-1.4.png COMPACT_TRAILER_ARGS=+links \
                COMPACT_DRC_SEEDS="$(LINKS_DRC_SEEDS)" IDLE_FORMAT=3

LINKS_TARGETS := floorplan taps pdn scan gplace spares stitch place cts route eco final gds views views-commit \
                 picture check-floorplan early equiv equiv-fault ci-flow bump-check bump-check-fault \
                 spares-check spares-check-fault pin-groups pin-groups-fault drc-draws drc-windows

.PHONY: links $(addprefix links-,$(LINKS_TARGETS))

$(addprefix links-,$(LINKS_TARGETS)): links-%:
	$(MAKE) --no-print-directory compact-$* $(LINKS_LAYOUT)

links: links-gds links-views

# The abstract's pins against release 1.3's committed abstract. The check
# must fail against release 1.0's abstract.
LINKS_LEF       := $(LINKS_VIEWS_DIR)/$(DESIGN_NAME).lef
LINKS_CHECK_DIR := $(LINKS_DIR)/checks3

.PHONY: links-pins links-pins-fault

links-pins: $(LINKS_LEF)
	@python3 tests/checks/lef_pins.py views/compact/$(DESIGN_NAME).lef $(LINKS_LEF)

links-pins-fault: $(LINKS_LEF)
	@mkdir -p $(LINKS_CHECK_DIR)
	@! python3 tests/checks/lef_pins.py tests/cases/release_1_0.lef $(LINKS_LEF) > $(LINKS_CHECK_DIR)/pins_fault.txt
	@grep -q '^FAIL  [0-9]* pins differ' $(LINKS_CHECK_DIR)/pins_fault.txt
	@echo "ok    the pin comparison fails against the release 1.0 abstract"

# The trailer check with +links on the twice-patched RTL and its synthesis:
# every kept record at 17 and 18 cycles, no dropped one at the port, the
# trailers marked and on time, with FORMAT at 0 to 3. The derivative's
# checks run it on the final netlist.
LINKS_TRAILER := TRAILER_RTL_FILES="$(LINKS_RTL)" TRAILER_ARGS=+links

.PHONY: links-check links-check-fault

links-check: $(LINKS_SRC)/patched $(LINKS_SYNTH)
	$(MAKE) check-trailer-rtl check-trailer-eco $(LINKS_TRAILER) ECO_NETLIST=$(LINKS_SYNTH) CHECK_DIR=$(LINKS_DIR)/checks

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

# The derivative's own checks with the level's settings, then those of the
# links-only function
.PHONY: links-checks links-signoff

links-checks: $(LINKS_SRC)/patched $(LINKS_SYNTH)
	@status=0; \
	$(MAKE) --no-print-directory compact-checks $(LINKS_LAYOUT) || status=1; \
	$(MAKE) -k links-check links-check-fault links-pins links-pins-fault || status=1; \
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
