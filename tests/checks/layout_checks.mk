# ============================================================================
# layout_checks.mk    Vt mix, clock, idle power and clone checks
# ============================================================================

LAYOUT_CHECK_DIR ?= $(BUILD)/checks2
LAYOUT_CHECK_SRC := tests/checks

# The layout and design that the checks read, release 1.1's unless the ECO
# names its own
CHECKED_FLOW   ?= $(FLOW_DIR)
CHECKED_DESIGN ?= design.json
CLONE_STAGE    ?= 7_place

LAYOUT_CHECKS       := check-vt check-clock-util check-idle check-clones
LAYOUT_CHECK_FAULTS := check-vt-fault check-clock-util-fault check-idle-fault check-clones-fault

.PHONY: layout-checks layout-check-faults $(LAYOUT_CHECKS) $(LAYOUT_CHECK_FAULTS)

layout-checks: $(LAYOUT_CHECKS)
layout-check-faults: $(LAYOUT_CHECK_FAULTS)
.NOTPARALLEL: layout-checks layout-check-faults

$(LAYOUT_CHECKS) $(LAYOUT_CHECK_FAULTS): THREADS := $(CHECK_THREADS)

# ============================================================================
# Copies of the layout
# ============================================================================

# $(call layout_copy,FOLDER,FILES): the flow may rewrite its files at any
# time, so the copy fails when a date moved while it was taken.
define layout_copy
mkdir -p $(1) && \
for file in $(2); do test -f $$file || { echo "FAIL  $$file is missing"; exit 1; }; done && \
dates="$$(stat -c %Y $(2))" && cp $(2) $(1)/ && \
{ [ "$$dates" = "$$(stat -c %Y $(2))" ] || { echo "FAIL  the flow rewrote $(2) during the copy"; exit 1; }; } && \
for file in $(2); do \
  echo "design: $$file ($$(date -r $$file '+%F %T'), sha256 $$(sha256sum $(1)/$$(basename $$file) | cut -c1-12))"; \
done
endef

# $(call layout_report,STATUS,REPORT,LOG): the report, and the end of the log
# for a run that stopped before its verdict
define layout_report
if [ -f $(2) ]; then cat $(2); fi; \
if [ $(1) -ne 0 ] && ! grep -q '^FAIL' $(2) 2>/dev/null; then tail -20 $(3); echo "FAIL  see $(3)"; fi
endef

# ============================================================================
# SLVT share
# ============================================================================

VT_LIMIT ?= 25
VT_LEF   := $(SC_LEF) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEF)

check-vt:
	@folder=$(LAYOUT_CHECK_DIR)/vt; rm -rf $$folder; \
	$(call layout_copy,$$folder,$(CHECKED_FLOW)/final.v) && \
	tclsh $(LAYOUT_CHECK_SRC)/vt_share.tcl $(VT_LIMIT) $$folder/final.v $(VT_LEF)

# A copy of the final netlist with every cell of the lanes in SLVT
check-vt-fault:
	@folder=$(LAYOUT_CHECK_DIR)/vt_fault; rm -rf $$folder; \
	$(call layout_copy,$$folder,$(CHECKED_FLOW)/final.v) && \
	sed -E -i 's/^( *[A-Za-z0-9]+_ASAP7_75t_)L( +\\g_lane)/\1SL\2/' $$folder/final.v && \
	{ tclsh $(LAYOUT_CHECK_SRC)/vt_share.tcl $(VT_LIMIT) $$folder/final.v $(VT_LEF) > $$folder/result.txt; \
	  status=$$?; cat $$folder/result.txt; } && \
	[ $$status -ne 0 ] && grep -q '^FAIL  SLVT share' $$folder/result.txt && \
	echo "ok    the SLVT check fails on the final netlist with the lanes in SLVT"

# ============================================================================
# Utilization, insertion delay and skew
# ============================================================================

UTIL_TARGET  ?= 54.0
UTIL_MARGIN  ?= 2.0
ENABLE_REACH ?= 5.0
UTIL_STAGES  ?= 4_scan 5_gplace 7_place final

# $(call clock_util,FOLDER): utilization of each stage, then the clock of the
# final layout on extracted parasitics at SS
define clock_util
rm -rf $(1); \
$(call layout_copy,$(1),$(patsubst %,$(CHECKED_FLOW)/%.def,$(UTIL_STAGES)) $(CHECKED_FLOW)/final.odb) || exit 1; \
UTIL_DEFS="$(patsubst %,$(1)/%.def,$(notdir $(UTIL_STAGES)))" UTIL_TARGET=$(UTIL_TARGET) UTIL_MARGIN=$(UTIL_MARGIN) \
  REPORT=$(1)/utilization.rpt $(call route_script,$(LAYOUT_CHECK_SRC)/utilization.tcl,$(1)/utilization.log); \
utilization=$$?; \
$(call layout_report,$$utilization,$(1)/utilization.rpt,$(1)/utilization.log); \
echo; \
INPUT_DB=$(1)/final.odb SDC_FILE=$(CHECK_SDC_DIR)/func.sdc CLOCK_TREE_BUILT=1 SPEF=$(1)/final.spef \
  ENABLE_REACH=$(ENABLE_REACH) REPORT=$(1)/clock.rpt \
  $(call route_script,$(LAYOUT_CHECK_SRC)/clock_latency.tcl,$(1)/clock.log); \
clock=$$?; \
$(call layout_report,$$clock,$(1)/clock.rpt,$(1)/clock.log); \
[ $$utilization -eq 0 ] && [ $$clock -eq 0 ]
endef

check-clock-util:
	@$(call clock_util,$(LAYOUT_CHECK_DIR)/clock_util)

# The same check held to a starting utilization of 50%
check-clock-util-fault: UTIL_TARGET := 50.0
check-clock-util-fault:
	@folder=$(LAYOUT_CHECK_DIR)/clock_util_fault; \
	( $(call clock_util,$$folder) ); status=$$?; \
	[ $$status -ne 0 ] && grep -q '^FAIL  utilization' $$folder/utilization.rpt && \
	echo "ok    the utilization check fails against a 50% target"

# ============================================================================
# Idle power
# ============================================================================

IDLE_LIMIT      ?= 15
IDLE_FORMAT     ?=
IDLE_ARGS       := $(strip $(if $(IDLE_FORMAT),+format=$(IDLE_FORMAT)) $(if $(CHECK_PERIOD_NS),+period_ns=$(CHECK_PERIOD_NS)))
IDLE_DIR        := $(LAYOUT_CHECK_DIR)/idle
IDLE_CELLS      := $(LAYOUT_CHECK_DIR)/cells/asap7_cells.v
IDLE_CELL_FILES := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                   $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
IDLE_MODELS     := models/fakeram_256x128.sv models/fakeregfile_128x64.sv
BENCH_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKED_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
POWER_LIB_FILES := $(call corner_libs,LVT,TT) $(call corner_libs,SLVT,TT) $(MACRO_LIBS)

$(IDLE_CELLS): $(IDLE_CELL_FILES) $(LAYOUT_CHECK_SRC)/cell_models.awk
	@test -n "$(IDLE_CELL_FILES)" || { echo "FAIL  no ASAP7 cell models under $(PLATFORM_DIR)"; exit 1; }
	@mkdir -p $(dir $@)
	@for flavour in L SL; do \
	  awk -v flavour=$$flavour -f $(LAYOUT_CHECK_SRC)/cell_models.awk $(IDLE_CELL_FILES); \
	done > $@.new && mv $@.new $@

# $(call activity,FOLDER,RUN): a plain run gives the window between the
# bench's FIGURE RUN_start_ns and RUN_end_ns lines, and a second run writes
# the activity of that window.
define activity
$(call run_traced,$(1)/obj,power_window,+test=$(2)$(if $(IDLE_ARGS), $(IDLE_ARGS)),$(1)/$(2).log); \
grep -q '^BENCH PASS' $(1)/$(2).log || { tail -5 $(1)/$(2).log; echo "FAIL  +test=$(2) on the final netlist"; exit 1; }; \
from=$$(awk '$$2 == "$(2)_start_ns" { print $$3 }' $(1)/$(2).log); \
to=$$(awk '$$2 == "$(2)_end_ns" { print $$3 }' $(1)/$(2).log); \
[ -n "$$from" ] && [ -n "$$to" ] || { echo "FAIL  +test=$(2) gave no window"; exit 1; }; \
echo "$(2): window $$from to $$to ns"; \
$(call run_traced,$(1)/obj,power_window,+test=$(2)$(if $(IDLE_ARGS), $(IDLE_ARGS)) +window_from_ns=$$from +window_to_ns=$$to \
  +activity=$(1)/$(2).raw.saif,$(1)/$(2).window.log); \
grep -q '^activity from' $(1)/$(2).window.log && [ -s $(1)/$(2).raw.saif ] \
  || { tail -5 $(1)/$(2).window.log; echo "FAIL  no activity of +test=$(2)"; exit 1; }; \
awk -v from=$$(awk "BEGIN { printf \"%d\", $$from * 1000 + 0.5 }") -f $(LAYOUT_CHECK_SRC)/saif_window.awk \
  $(1)/$(2).raw.saif > $(1)/$(2).saif && rm $(1)/$(2).raw.saif
endef

# $(call idle_power,ACTIVITY,REPORT,LOG): the ratio of the two runs at TT
define idle_power
LIB_FILES="$(POWER_LIB_FILES)" INPUT_DB=$(IDLE_DIR)/design/final.odb SDC_FILE=$(CHECK_SDC_DIR)/func.sdc \
  CLOCK_TREE_BUILT=1 SPEF=$(IDLE_DIR)/design/final_tt.spef ACTIVITY_DIR=$(1) IDLE_LIMIT=$(IDLE_LIMIT) REPORT=$(2) \
  $(call route_script,$(LAYOUT_CHECK_SRC)/idle_power.tcl,$(3)); \
status=$$?; $(call layout_report,$$status,$(2),$(3)); exit $$status
endef

# The simulations are kept for a netlist of the same content. IDLE_FORMAT
# asks the testbench to run both tests with that FORMAT, and the workload's
# link stream must show it. final.v and final.odb must come from one run of
# the final stage: their own dates are compared, since a copy carries the
# time at which it was made.
format_seen = grep -q '^format: [1-9][0-9]* trailers, 0 records that FORMAT $(IDLE_FORMAT) forbids' $(1)/workload.log \
  || { grep '^format:' $(1)/workload.log; echo "FAIL  the workload's link stream does not show FORMAT $(IDLE_FORMAT)"; exit 1; }

# With CHECK_PERIOD_NS, the workload's clk must run at the core period of
# the functional constraints, since the power is judged at that clock.
period_seen = period=$$(awk '$$1 == "set" && $$2 == "core_period" { print $$3 }' $(CHECK_SDC_DIR)/func.sdc); \
  grep -qx "period: clk $$period ps" $(1)/workload.log \
  || { grep '^period:' $(1)/workload.log; echo "FAIL  the workload's clk does not run at the $$period ps of $(CHECK_SDC_DIR)/func.sdc"; exit 1; }

check-idle: $(IDLE_CELLS)
	@rm -rf $(IDLE_DIR)/design; \
	$(call layout_copy,$(IDLE_DIR)/design,$(CHECKED_FLOW)/final.v $(CHECKED_FLOW)/final.odb) || exit 1; \
	age=$$(( $$(stat -c %Y $(CHECKED_FLOW)/final.v) - $$(stat -c %Y $(CHECKED_FLOW)/final.odb) )); \
	[ $${age#-} -le 600 ] || { echo "FAIL  final.v and final.odb are from different runs"; exit 1; }; \
	netlist="$$(sha256sum $(IDLE_DIR)/design/final.v | cut -d' ' -f1)$(if $(IDLE_FORMAT), format $(IDLE_FORMAT))$(if $(CHECK_PERIOD_NS), period $(CHECK_PERIOD_NS))"; \
	activity=$(IDLE_DIR)/activity; \
	if [ "$$(cat $$activity/netlist.sha 2>/dev/null)" != "$$netlist" ]; then \
	  rm -rf $$activity; mkdir -p $$activity; \
	  printf '%s\n' $(IDLE_CELLS) $(IDLE_MODELS) $(IDLE_DIR)/design/final.v $(BENCH_FILES) \
	    $(LAYOUT_CHECK_SRC)/power_window.sv > $$activity/files.f; \
	  $(call build_traced,$$activity/files.f,power_window,$$activity/obj,$$activity/build.log) \
	    || { tail -20 $$activity/build.log; echo "FAIL  the netlist bench did not build"; exit 1; }; \
	  ( $(call activity,$$activity,workload) ) & workload=$$!; \
	  ( $(call activity,$$activity,idle) ) & idle=$$!; \
	  wait $$workload; first=$$?; wait $$idle; second=$$?; \
	  [ $$first -eq 0 ] && [ $$second -eq 0 ] || exit 1; \
	  $(if $(IDLE_FORMAT),$(call format_seen,$$activity);) \
	  echo "$$netlist" > $$activity/netlist.sha; \
	fi; \
	$(if $(CHECK_PERIOD_NS),$(call period_seen,$$activity); )$(call idle_power,$$activity,$(IDLE_DIR)/power.rpt,$(IDLE_DIR)/power.log)

# The same activity with the runs swapped, which puts the idle ratio far
# above the limit
check-idle-fault:
	@activity=$(IDLE_DIR)/activity; fault=$(IDLE_DIR)/swapped; \
	test -f $$activity/netlist.sha || { echo "FAIL  no activity yet, run make check-idle first"; exit 1; }; \
	rm -rf $$fault && mkdir -p $$fault && \
	ln -s $$(realpath $$activity/idle.saif) $$fault/workload.saif && \
	ln -s $$(realpath $$activity/workload.saif) $$fault/idle.saif && \
	( $(call idle_power,$$fault,$$fault/power.rpt,$$fault/power.log) ); status=$$?; \
	[ $$status -ne 0 ] && grep -q '^FAIL  idle ratio' $$fault/power.rpt && \
	echo "ok    the idle check fails with the workload and idle activity swapped"

# ============================================================================
# Clone list
# ============================================================================

CLONE_LIST ?= doc/clones.rst

# $(call clones,FOLDER,LIST): the registers with equal inputs in the RTL and
# the copies in the final netlist against the list, then each listed group's
# worst placed path with its readers moved onto copy 0 and with the copies
define clones
rm -rf $(1); \
$(call layout_copy,$(1),$(CHECKED_FLOW)/final.v $(CHECKED_FLOW)/$(CLONE_STAGE).odb) || exit 1; \
$(call rtl_registers,$(1)/rtl.json,$(1)/rtl.log) || { tail -20 $(1)/rtl.log; echo "FAIL  no register list of the RTL"; exit 1; }; \
tclsh $(LAYOUT_CHECK_SRC)/register_copies.tcl $(1)/rtl.json $(1)/final.v $(2) $(1)/groups.txt > $(1)/copies.rpt; \
listed=$$?; cat $(1)/copies.rpt; \
INPUT_DB=$(1)/$(CLONE_STAGE).odb SDC_FILE=$(CHECK_SDC_DIR)/func.sdc CLONE_GROUPS=$(1)/groups.txt \
  CLONE_PATHS=$(1)/merged.txt REPORT=$(1)/paths.rpt MERGE=1 \
  $(call route_script,$(LAYOUT_CHECK_SRC)/clone_paths.tcl,$(1)/merged.log) && \
INPUT_DB=$(1)/$(CLONE_STAGE).odb SDC_FILE=$(CHECK_SDC_DIR)/func.sdc CLONE_GROUPS=$(1)/groups.txt \
  CLONE_PATHS=$(1)/merged.txt REPORT=$(1)/paths.rpt MERGE=0 \
  $(call route_script,$(LAYOUT_CHECK_SRC)/clone_paths.tcl,$(1)/apart.log); \
paths=$$?; echo; $(call layout_report,$$paths,$(1)/paths.rpt,$(1)/apart.log); \
[ $$listed -eq 0 ] && [ $$paths -eq 0 ]
endef

check-clones:
	@$(call clones,$(LAYOUT_CHECK_DIR)/clones,$(CLONE_LIST))

# Two copies of the list: one without the line of lane 3's copy of the seed
# word, and one that still lists copy 1 of the seed z constant, which release
# 1.1 removed (the rows of tests/cases/clone_rows_removed.rst, put in front
# of the seed word's row)
check-clones-fault:
	@folder=$(LAYOUT_CHECK_DIR)/clones_fault; mkdir -p $$folder.lists; \
	grep -v '``u_seed_reader.seed_word\[255:192\]``' $(CLONE_LIST) > $$folder.lists/missing.rst; \
	awk 'FNR == NR { rows = rows $$0 "\n"; next } /^Seed word / { printf "%s", rows } { print }' \
	  tests/cases/clone_rows_removed.rst $(CLONE_LIST) > $$folder.lists/absent.rst; \
	( $(call clones,$$folder,$$folder.lists/missing.rst) ) > $$folder.lists/missing.txt; status=$$?; \
	grep -E '^(ok|FAIL) ' $$folder.lists/missing.txt; \
	[ $$status -ne 0 ] && grep -q '^FAIL .* not in the clone list' $$folder.lists/missing.txt && \
	echo "ok    the clone check fails on a list without lane 3's copy of the seed word" && \
	{ ( $(call clones,$$folder,$$folder.lists/absent.rst) ) > $$folder.lists/absent.txt; status=$$?; \
	  grep -E '^(ok|FAIL) ' $$folder.lists/absent.txt; } && \
	[ $$status -ne 0 ] && grep -q '^FAIL .* listed groups that the netlist does not hold' $$folder.lists/absent.txt && \
	echo "ok    the clone check fails on a list that names the removed copy of seed_cz"

# ============================================================================
# DRC windows
# ============================================================================

# The sign-off DRC runs the kit's deck on a draw of the die's windows. Further
# draws, each with its own seed and folder, widen what has been checked; the
# whole run's own draw counts too.
DRC_SEEDS   ?= 2 3 4 5 6 7 8 9
DRC_FOLDERS ?= $(SIGNOFF_DIR) $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff_drc_s$(seed))

.PHONY: drc-draws drc-windows drc-windows-fault

drc-draws: gds
	@for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(DESIGN_NAME).toml --only drc --seed $$seed -j $(THREADS) \
	    --out $(BUILD)/signoff_drc_s$$seed > $(LOG_DIR)/drc_s$$seed.log 2>&1; \
	  tail -1 $(LOG_DIR)/drc_s$$seed.log; \
	done
	$(MAKE) drc-windows

drc-windows:
	@die=$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(CHECKED_FLOW)/final.def) && \
	$(PYTHON_EXE) $(LAYOUT_CHECK_SRC)/drc_windows.py $$die $(DRC_FOLDERS) $(DRC_GRID_OPTION) \
	  --def $(CHECKED_FLOW)/final.def $(addprefix --lef ,$(MACRO_LEF))

# A draw whose folder holds no windows must fail the union.
drc-windows-fault:
	@mkdir -p $(LAYOUT_CHECK_DIR)/drc_empty/drc && echo '{"checks": {}}' > $(LAYOUT_CHECK_DIR)/drc_empty/report.json
	@! $(PYTHON_EXE) $(LAYOUT_CHECK_SRC)/drc_windows.py 233.496 167.670 $(SIGNOFF_DIR) $(LAYOUT_CHECK_DIR)/drc_empty \
	  > $(LAYOUT_CHECK_DIR)/drc_empty.txt 2>&1
	@grep '^FAIL' $(LAYOUT_CHECK_DIR)/drc_empty.txt
	@echo "ok    the window union fails on a draw without windows"

# ============================================================================
# Port paths
# ============================================================================

# Worst setup and hold slack of each interface's port paths at the port
# budgets, and the routed length of its port nets, at SS and at FF, each
# corner in a session of its own. A report for the run records; the sign-off
# timing judges the paths. PORT_LAYOUT names another routed layout's .def and
# .spef, without their suffix.
PORT_LAYOUT ?= $(CHECKED_FLOW)/final
PORT_OUT    ?= $(LAYOUT_CHECK_DIR)/port_paths

.PHONY: port-paths

port-paths: $(PORT_LAYOUT).def $(PORT_LAYOUT).spef $(LAYOUT_CHECK_SRC)/port_paths.tcl $(CHECK_SDC_DIR)/func.sdc
	@mkdir -p $(PORT_OUT) && rm -f $(PORT_OUT)/*.txt
	@status=0; \
	for corner in ss ff; do \
	  libs="$(LIB_FILES)"; [ $$corner = ff ] && libs="$(FAST_LIB_FILES)"; \
	  LIB_FILES="$$libs" DEF=$(PORT_LAYOUT).def SPEF=$(PORT_LAYOUT).spef SDC_FILE=$(CHECK_SDC_DIR)/func.sdc \
	    TABLE=$(PORT_OUT)/$$corner.txt $(VIEW_TIMER) $(LAYOUT_CHECK_SRC)/port_paths.tcl \
	    > $(PORT_OUT)/$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in ss ff; do echo "== port paths at $$corner, $(PORT_LAYOUT)"; cat $(PORT_OUT)/$$corner.txt || status=1; done; \
	exit $$status
