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

# The RTL of releases 1.4 and 1.5, rebuilt from rtl/ and its two patches.
# Its control side keeps a captured request over a core reset and makes it
# afterwards without a request from the host. The run uses the ports alone
# and must name the stale acknowledge or the lost write.
START_FAULT_PATCHES ?= eco/rtl.patch links/rtl.patch

check-start-state-fault:
	@folder=$(CHECK_DIR)/start_fault; \
	rm -rf $$folder && mkdir -p $$folder/src && cp -r rtl $$folder/src/ && \
	for patch in $(START_FAULT_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $$folder/src < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done && \
	echo "$(SIMULATOR_VERSION)" > $$folder/simulator.txt && \
	printf '%s\n' $(CHECK_RTL_MODELS) $(addprefix $$folder/src/,$(call design_list,files)) $(START_SOURCES) \
	  > $$folder/files.f && \
	options="" && \
	! ( $(call check_run,$$folder,start_state_check,+trials=$(START_TRIALS) $(START_ARGS),$(START_REPORT)) ) && \
	grep -qE '^START ERROR.*(stale acknowledge|lost write)' $$folder/run.log && \
	echo "ok    the start state check fails on the RTL of releases 1.4 and 1.5"

# ============================================================================
# Four-state core reset
# ============================================================================

# The four-state reset check with rst_n alone and cfg_rst_n at 1 throughout
$(RESET_CORE_TARGETS): check-reset-core-%: $(CHECK_CELLS)
	@folder=$(CHECK_DIR)/reset_core_$*; \
	$(call check_prepare,$*,$$folder) && \
	printf '%s\n' $(RESET_SOURCES) >> $$folder/files.f && \
	$(call check_run,$$folder,reset_check,+core_reset_only,^(reset|RESET))
