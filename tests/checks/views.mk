# ============================================================================
# views.mk    Checks of the hand-off views
# ============================================================================

VIEW_CHECK_DIR := $(VIEWS_DIR)/check
VIEW_TABLES    := $(VIEW_CHECK_DIR)/tables
VIEW_CORNERS   := ss ff

# Every output is timed into 3 fF, the block's own load. A model may be
# 2 ps optimistic on any arc. It may be up to 15 ps pessimistic, because the
# router's timer, which writes it, gives some state-dependent cell arcs a
# shorter early delay than the sign-off timer does. That raises the hold of
# the control port's capture registers in the model by 10.6 ps.
OUTPUT_LOAD    := 3
OPTIMISTIC_PS  := 2
PESSIMISTIC_PS := 15

# The FF figures of the routed block are about 60% of the SS ones. A model
# at more than 90% took figures of the other corner.
FAST_RATIO := 0.9

VIEW_LIBS_ss := $(LIB_FILES)
VIEW_LIBS_ff := $(FAST_LIB_FILES)

BLOCK_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_TABLES)/block_$(mode)_$(corner).txt))
MODEL_TABLES := $(foreach corner,$(VIEW_CORNERS),$(VIEW_TABLES)/model_$(corner).txt)

.PHONY: check-views check-views-fault check-pin-plan check-pin-plan-fault

# ============================================================================
# Port timing
# ============================================================================

# The layout's DEF is copied, since the flow may rewrite it during the check.
$(VIEW_CHECK_DIR)/layout.def: $(VIEW_LAYOUT).def $(VIEW_LAYOUT).odb
	@rm -f $@
	@$(call layout_copy,$(VIEW_CHECK_DIR),$<)
	@mv $(VIEW_CHECK_DIR)/$(notdir $<) $@

# $(call block_table,MODE,CORNER)
define block_table
$(VIEW_TABLES)/block_$(1)_$(2).txt: $(VIEW_CHECK_DIR)/layout.def $(VIEWS_DIR)/$(DESIGN_NAME).spef $(MODEL_SDC) \
                                    tests/checks/views_timing.tcl
	@mkdir -p $$(dir $$@)
	@echo "== block timing, $(1) at $(2)"
	@ROLE=block LIB_FILES="$$(VIEW_LIBS_$(2))" DEF=$$< SPEF=$$(word 2,$$^) SDC_FILE=$(VIEW_WORK)/sdc/$(1).sdc \
	  OUTPUT_LOAD=$(OUTPUT_LOAD) TABLE=$$@ $(VIEW_TIMER) tests/checks/views_timing.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -5 $$(basename $$@).log; rm -f $$@; echo "FAIL  block timing, $(1) at $(2)"; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call block_table,$(mode),$(corner)))))

# $(call model_table,TABLE,MODEL,WRAPPER)
define model_table
@mkdir -p $(dir $(1))
@ROLE=model BLOCK_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef MODEL=$(2) NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v \
  WRAPPER=$(3) OUTPUT_LOAD=$(OUTPUT_LOAD) TABLE=$(1) $(VIEW_TIMER) tests/checks/views_timing.tcl \
  > $(basename $(1)).log 2>&1 || { tail -5 $(basename $(1)).log; rm -f $(1); echo "FAIL  model timing of $(2)"; exit 1; }
endef

$(MODEL_TABLES): $(VIEW_TABLES)/model_%.txt: $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME).lef \
                                            $(VIEWS_DIR)/$(DESIGN_NAME).v tests/checks/views_timing.tcl
	$(call model_table,$@,$<,$(VIEW_TABLES)/wrapper_$*.v)

# ============================================================================
# Views against the layout
# ============================================================================

# $(call views_check,TABLES,FF MODEL,REPORT)
define views_check
DESIGN_NAME=$(DESIGN_NAME) LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef DEF=$(VIEW_CHECK_DIR)/layout.def \
  NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v MODELS="ss $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib ff $(2)" \
  TABLES=$(1) MODES="$(VIEW_MODES)" OPTIMISTIC_PS=$(OPTIMISTIC_PS) PESSIMISTIC_PS=$(PESSIMISTIC_PS) \
  FAST_RATIO=$(FAST_RATIO) REPORT=$(3) \
  tclsh tests/checks/views_check.tcl
endef

# ============================================================================
# Pin plan
# ============================================================================

# Every signal pin of the abstract where flow/pin_plan.tcl puts it, each bus
# in index order at its group's pitch. PIN_PLAN_LEF=views/chirchiq_ltl.lef
# checks the committed abstract without a build.
PIN_PLAN_LEF ?= $(VIEWS_DIR)/$(DESIGN_NAME).lef
PIN_PLAN_SRC := tests/checks/pin_plan_check.tcl flow/pin_plan.tcl flow/outline.tcl

check-pin-plan: $(PIN_PLAN_LEF) $(PIN_PLAN_SRC)
	@tclsh tests/checks/pin_plan_check.tcl $<

# The abstract of release 1.0, whose buses are not in index order. The check
# must fail on it, and say so of the buses.
check-pin-plan-fault: tests/cases/release_1_0.lef $(PIN_PLAN_SRC)
	@mkdir -p $(BUILD)/pin_plan_fault
	@! tclsh tests/checks/pin_plan_check.tcl $< > $(BUILD)/pin_plan_fault/result.txt
	@grep -E '^FAIL|not in index order' $(BUILD)/pin_plan_fault/result.txt | head -6
	@grep -q '^FAIL  bus order' $(BUILD)/pin_plan_fault/result.txt
	@grep -q 'seg_data: not in index order' $(BUILD)/pin_plan_fault/result.txt
	@echo "ok    the pin plan check fails on the abstract of release 1.0"

# ============================================================================
# The views' check
# ============================================================================

# The block is timed in each mode at each corner, three sessions at a time.
check-views: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(TIMING_VIEWS) $(VIEWS_DIR)/$(DESIGN_NAME).v \
             $(VIEW_CHECK_DIR)/layout.def tests/checks/views_check.tcl tests/checks/views_ports.tcl \
             $(PIN_PLAN_SRC)
	@mkdir -p $(VIEW_CHECK_DIR) && tclsh tests/checks/pin_plan_check.tcl $< > $(VIEW_CHECK_DIR)/pin_plan.rpt \
	  ; status=$$?; grep -E '^(ok|FAIL) ' $(VIEW_CHECK_DIR)/pin_plan.rpt; [ $$status -eq 0 ] \
	  || { echo "FAIL  see $(VIEW_CHECK_DIR)/pin_plan.rpt"; exit 1; }
	@$(MAKE) --no-print-directory -j $(CHECK_THREADS) $(BLOCK_TABLES) $(MODEL_TABLES)
	@$(call views_check,$(VIEW_TABLES),$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib,$(VIEW_CHECK_DIR)/views.rpt) \
	  || { echo "FAIL  see $(VIEW_CHECK_DIR)/views.rpt"; exit 1; }

# An FF model written in one session with both corners loaded, as the flow's
# multi-corner stages would write it. The check must fail on it.
VIEW_FAULT_DIR := $(VIEW_CHECK_DIR)/fault

check-views-fault: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(TIMING_VIEWS) $(VIEWS_DIR)/$(DESIGN_NAME).v \
                   $(VIEW_CHECK_DIR)/layout.def $(MODEL_SDC)
	@$(MAKE) --no-print-directory -j $(CHECK_THREADS) $(BLOCK_TABLES) $(VIEW_TABLES)/model_ss.txt
	@rm -rf $(VIEW_FAULT_DIR) && mkdir -p $(VIEW_FAULT_DIR)/tables
	@echo "== FF model with both corners loaded"
	@INPUT_DB=$(VIEW_LAYOUT).odb CLOCK_TREE_BUILT=1 SDC_FILE=$(MODEL_SDC) FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  SPEF=$(VIEWS_DIR)/$(DESIGN_NAME).spef MODEL=$(VIEW_FAULT_DIR)/$(DESIGN_NAME)_ff.lib \
	  $(call route_script,tests/checks/views_fault.tcl,$(VIEW_FAULT_DIR)/model.log) \
	  || { tail -5 $(VIEW_FAULT_DIR)/model.log; echo "FAIL  the fault's model was not written"; exit 1; }
	$(call model_table,$(VIEW_FAULT_DIR)/tables/model_ff.txt,$(VIEW_FAULT_DIR)/$(DESIGN_NAME)_ff.lib,$(VIEW_FAULT_DIR)/wrapper.v)
	@for table in $(BLOCK_TABLES) $(VIEW_TABLES)/model_ss.txt; do \
	  ln -s $$(realpath $$table) $(VIEW_FAULT_DIR)/tables/; \
	done
	@$(call views_check,$(VIEW_FAULT_DIR)/tables,$(VIEW_FAULT_DIR)/$(DESIGN_NAME)_ff.lib,$(VIEW_FAULT_DIR)/views.rpt) \
	  > $(VIEW_FAULT_DIR)/result.txt; status=$$?; \
	grep -A11 '^FAIL' $(VIEW_FAULT_DIR)/result.txt; \
	[ $$status -ne 0 ] && grep -q '^FAIL  FF below SS' $(VIEW_FAULT_DIR)/result.txt && \
	echo "ok    the view check fails on an FF model written with both corners loaded"
