# ============================================================================
# start_state.mk    Core reset checks from arbitrary start states
# ============================================================================

START_SOURCES := $(CHECK_SRC)/start_state_check.sv
START_REPORT  := ^(start|START)
START_TRIALS  ?= 600
START_ARGS    ?=

# Seeds of the simulator's random start of the device, one short run each
START_SEEDS ?= 1 2 3

# The both targets assert cfg_rst_n over the same interval as rst_n
START_BOTH_ARGS ?= +both_resets

# The control side's instance in the RTL, whose state register and captured
# request the deposit trials set. Netlists name it otherwise and run with
# the ports alone.
START_PORT ?= u_cfg_port

START_TARGETS      := check-start-state-rtl check-start-state-synth check-start-state-final
START_BOTH_TARGETS := check-start-state-both-rtl check-start-state-both-synth check-start-state-both-final
RESET_CORE_TARGETS := check-reset-core-rtl check-reset-core-synth check-reset-core-final

.PHONY: check-start-state check-start-state-both check-reset-core $(START_TARGETS) $(START_BOTH_TARGETS) \
        $(RESET_CORE_TARGETS) check-start-state-fault

check-start-state: check-start-state-$(NETLIST)
check-start-state-both: check-start-state-both-$(NETLIST)
check-reset-core: check-reset-core-$(NETLIST)

# ============================================================================
# Start states
# ============================================================================

# $(call start_deposit,DESIGN,FOLDER): the instance's name in the file list
start_deposit = $(if $(and $(filter rtl,$(1)),$(START_PORT)), \
  echo '+define+START_PORT=dut.$(START_PORT)' >> $(2)/files.f, true)
start_deposit_args = $(if $(and $(filter rtl,$(1)),$(START_PORT)),+deposit)

# $(call start_runs,DESIGN,FOLDER,PLUSARGS): one four-state run from all X,
# then one two-state run for each seed, in which every trial can also draw
# the device's state again
define start_runs
@folder=$(2); \
$(call check_prepare,$(1),$$folder) && \
printf '%s\n' $(START_SOURCES) >> $$folder/files.f && \
$(call start_deposit,$(1),$$folder) && \
$(call check_run,$$folder,start_state_check,+trials=$(START_TRIALS) $(call start_deposit_args,$(1)) \
  $(3),$(START_REPORT))
@for seed in $(START_SEEDS); do \
  folder=$(2)_random$$seed; \
  ( $(call check_prepare,$(1),$$folder) && \
    printf '%s\n' $(START_SOURCES) >> $$folder/files.f && \
    $(call start_deposit,$(1),$$folder) && \
    echo "random start from seed $$seed" && \
    $(call check_run,$$folder,start_state_check,$(call SIM_RANDOM_START,$$seed,$(DESIGN_NAME)) +redraw \
      +trial_seed=$$seed +trials=$(START_TRIALS) $(call start_deposit_args,$(1)) $(3),$(START_REPORT)) \
  ) || exit 1; \
done
endef

# The core reset alone
$(START_TARGETS): check-start-state-%: $(CHECK_CELLS)
	$(call start_runs,$*,$(CHECK_DIR)/start_$*,$(START_ARGS))

# Both resets together, in folders of their own
$(START_BOTH_TARGETS): check-start-state-both-%: $(CHECK_CELLS)
	$(call start_runs,$*,$(CHECK_DIR)/start_both_$*,$(START_BOTH_ARGS) $(START_ARGS))

# ============================================================================
# Every check on the level, and its fault cases
# ============================================================================

# A netlist's start-state run keeps one random seed, since a netlist's random
# start runs at the simulator's plain pace.
START_CHECKS := check-start-state-rtl check-start-state-both-rtl check-start-state-synth check-start-state-final \
                check-reset-core-rtl check-reset-core-synth check-reset-core-final
START_FAULTS := check-start-state-fault check-start-both-fault check-reset-core-fault

check-start-state-synth check-start-state-final: START_SEEDS := 1

.PHONY: check-start-states check-start-faults check-start-rtl check-start-both-fault check-reset-core-fault
.NOTPARALLEL: check-start-states check-start-faults check-start-rtl

check-start-states: $(START_CHECKS)
check-start-faults: $(START_FAULTS)

# The part that needs no layout, for CI
check-start-rtl: check-start-state-rtl check-start-state-both-rtl check-reset-core-rtl check-reset-core-synth \
                 $(START_FAULTS)

# The level's RTL with the core-reset branch that keeps the state register,
# the control side's branch before the correction. Both checks must fail on
# it: the start-state check on its RTL, with the stale acknowledge or the
# lost write, and the four-state core reset on its synthesis, with cfg_ack
# unknown.
START_FAULT_DIR   := $(CHECK_DIR)/start_fault
START_FAULT_PATCH ?= tests/cases/core_reset_keeps_state.patch
START_FAULT_RTL    = $(addprefix $(START_FAULT_DIR)/src/rtl/,$(notdir $(RTL_FILES)))

$(START_FAULT_DIR)/src/patched: FORCE
	@test -n "$(RTL_FILES)" || { echo "check: design.json lists no RTL files"; exit 1; }
	@rm -rf $(START_FAULT_DIR)/src && mkdir -p $(START_FAULT_DIR)/src/rtl
	@cp $(RTL_FILES) $(START_FAULT_DIR)/src/rtl/
	@patch -s -p1 --no-backup-if-mismatch -d $(START_FAULT_DIR)/src < $(START_FAULT_PATCH) \
	  || { echo "FAIL  $(START_FAULT_PATCH) does not apply to the level's RTL"; exit 1; }
	@touch $@

check-start-state-fault: $(START_FAULT_DIR)/src/patched
	@folder=$(START_FAULT_DIR)/start_rtl; \
	rm -rf $$folder && mkdir -p $$folder && \
	echo "$(SIMULATOR_VERSION)" > $$folder/simulator.txt && \
	printf '%s\n' $(CHECK_RTL_MODELS) $(START_FAULT_RTL) $(START_SOURCES) > $$folder/files.f && \
	options="" && \
	! ( $(call check_run,$$folder,start_state_check,+trials=$(START_TRIALS) $(START_ARGS),$(START_REPORT)) ) \
	  > $$folder/report.txt && \
	grep -qE '^START ERROR.*(stale acknowledge|lost write)' $$folder/run.log \
	  || { echo "FAIL  the start-state check did not fail on the RTL before the correction"; exit 1; }
	@echo "ok    the start-state check fails on the level's RTL before the correction"

# A copy whose control reset leaves the state machine as it was. Both resets
# together must then fail too.
START_BOTH_FAULT_DIR   := $(CHECK_DIR)/start_both_fault
START_BOTH_FAULT_PATCH ?= tests/cases/control_reset_keeps_state.patch

check-start-both-fault:
	@test -n "$(RTL_FILES)" || { echo "check: design.json lists no RTL files"; exit 1; }
	@folder=$(START_BOTH_FAULT_DIR); \
	rm -rf $$folder && mkdir -p $$folder/src/rtl && cp $(RTL_FILES) $$folder/src/rtl/ && \
	{ patch -s -p1 --no-backup-if-mismatch -d $$folder/src < $(START_BOTH_FAULT_PATCH) \
	  || { echo "FAIL  $(START_BOTH_FAULT_PATCH) does not apply to the level's RTL"; exit 1; }; } && \
	echo "$(SIMULATOR_VERSION)" > $$folder/simulator.txt && \
	printf '%s\n' $(CHECK_RTL_MODELS) $(addprefix $$folder/src/rtl/,$(notdir $(RTL_FILES))) $(START_SOURCES) \
	  > $$folder/files.f && \
	options="" && \
	! ( $(call check_run,$$folder,start_state_check,+trials=$(START_TRIALS) $(START_BOTH_ARGS) $(START_ARGS),$(START_REPORT)) ) \
	  > $$folder/report.txt && \
	grep -qE '^START ERROR.*(stale acknowledge|lost write|reads)' $$folder/run.log \
	  || { echo "FAIL  both resets did not fail on a control reset that keeps the state machine"; exit 1; }
	@echo "ok    both resets fail on the level's RTL with a control reset that keeps the state machine"

# A level's checks name its RTL on the command line, which no assignment in
# a make file overrides, so the synthesis takes its sources in its
# environment.
$(START_FAULT_DIR)/synth/$(DESIGN_NAME).v: $(START_FAULT_DIR)/src/patched
	@mkdir -p $(START_FAULT_DIR)/synth
	@SYNTH_DIR=$(START_FAULT_DIR)/synth RTL_FILES="$(START_FAULT_RTL)" SDC_FILE=$(CHECK_SDC_DIR)/flow.sdc \
	  $(call synthesize,$(START_FAULT_DIR)/synth.log) || { tail -30 $(START_FAULT_DIR)/synth.log; exit 1; }

check-reset-core-fault: $(START_FAULT_DIR)/synth/$(DESIGN_NAME).v
	@! $(MAKE) --no-print-directory check-reset-core-synth CHECKED_SYNTH=$< CHECK_DIR=$(START_FAULT_DIR) > /dev/null 2>&1
	@grep -q '^RESET ERROR.*cfg_ack is unknown' $(START_FAULT_DIR)/reset_core_synth/run.log \
	  || { echo "FAIL  the four-state core reset did not find cfg_ack unknown before the correction"; exit 1; }
	@echo "ok    the four-state core reset fails on the synthesis before the correction, cfg_ack unknown"

# ============================================================================
# Four-state core reset
# ============================================================================

# The four-state reset check with rst_n alone and cfg_rst_n at 1 throughout
$(RESET_CORE_TARGETS): check-reset-core-%: $(CHECK_CELLS)
	@folder=$(CHECK_DIR)/reset_core_$*; \
	$(call check_prepare,$*,$$folder) && \
	printf '%s\n' $(RESET_SOURCES) >> $$folder/files.f && \
	$(call check_run,$$folder,reset_check,+core_reset_only,^(reset|RESET))
