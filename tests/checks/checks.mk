# ============================================================================
# checks.mk    Latency, reset and scan simulation checks
# ============================================================================

CHECK_DIR  := $(BUILD)/checks

# The layout and synthesis that the checks read, release 1.1's unless the
# ECO names its own
CHECKED_FLOW  ?= $(FLOW_DIR)
CHECKED_SYNTH ?= $(SYNTH_NETLIST)
CHECK_SRC  := tests/checks
CHECK_SEED ?= 1
NETLIST    ?= rtl

# A level with its own clock names the folder of its constraints and the
# core period of the testbenches in ns. Unset, the period stays 943 ps.
CHECK_SDC_DIR   ?= constraints
CHECK_PERIOD_NS ?=

CHECK_LATENCY_TARGETS := check-latency-rtl check-latency-synth check-latency-final
CHECK_RESET_TARGETS   := check-reset-x-rtl check-reset-x-synth check-reset-x-final

.PHONY: checks check-faults check-latency check-reset-x check-scan $(CHECK_LATENCY_TARGETS) \
        $(CHECK_RESET_TARGETS) check-latency-fault check-reset-x-fault check-scan-fault \
        check-scan-timing check-scan-timing-fault

# Every run of these targets takes SIM_THREADS, so they run one at a time
checks: $(CHECK_LATENCY_TARGETS) $(CHECK_RESET_TARGETS) check-scan check-scan-timing check-start-states \
        check-start-faults
check-faults: check-latency-fault check-reset-x-fault check-scan-fault check-scan-timing-fault
.NOTPARALLEL: checks check-faults

# ============================================================================
# Models and netlists
# ============================================================================

CHECK_MACRO_MODELS := models/fakeram_256x128.sv models/fakeregfile_128x64.sv
CHECK_RTL_MODELS   := $(CHECK_MACRO_MODELS) models/ICGx1_ASAP7_75t_L.sv

CHECK_NETLIST_synth = $(CHECKED_SYNTH)
CHECK_NETLIST_final = $(firstword $(wildcard $(CHECKED_FLOW)/final.v $(CHECKED_FLOW)/9_route.v))
CHECK_NETLIST_scan  = $(if $(SCAN_STAGE),$(CHECKED_FLOW)/$(SCAN_STAGE).v,$(firstword \
                        $(wildcard $(CHECKED_FLOW)/final.v $(CHECKED_FLOW)/9_route.v $(CHECKED_FLOW)/6_stitch.v)))

# The kit models its cells at regular Vt only. The netlists use the LVT and
# SLVT twins, which have the same functions, so each model is copied under
# both names.
CHECK_CELLS      := $(CHECK_DIR)/cells/asap7_cells.v
CHECK_CELL_FILES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)

$(CHECK_CELLS): $(CHECK_CELL_FILES)
	@test -n "$(CHECK_CELL_FILES)" || { echo "check: no ASAP7 cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(dir $@)
	@for flavour in L SL; do \
	  sed -E "s/(_ASAP7_75t)_R\b/\1_$$flavour/g" $(CHECK_CELL_FILES); \
	done > $@.new && mv $@.new $@

# $(call check_prepare,NETLIST,FOLDER): a fresh folder with files.f and the
# simulator's version, and the shell variable options. A netlist is copied
# first, since the flow may rewrite it during the run.
define check_prepare
rm -rf $(2) && mkdir -p $(2) && echo "$(SIMULATOR_VERSION)" > $(2)/simulator.txt && \
if [ "$(1)" = rtl ]; then \
  test -n "$(RTL_FILES)" || { echo "check: design.json lists no RTL files"; exit 1; }; \
  options=""; \
  printf '%s\n' $(CHECK_RTL_MODELS) $(RTL_FILES) > $(2)/files.f; \
  echo "design: RTL"; \
elif [ -n "$(CHECK_NETLIST_$(1))" ] && [ -f "$(CHECK_NETLIST_$(1))" ]; then \
  options="$(SIM_GATE_OPTIONS)"; \
  cp $(CHECK_NETLIST_$(1)) $(2)/netlist.v && \
  printf '%s\n' $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(2)/netlist.v > $(2)/files.f; \
  echo "design: $(CHECK_NETLIST_$(1)) ($$(date -r $(CHECK_NETLIST_$(1)) '+%F %T'), sha256 $$(sha256sum $(2)/netlist.v | cut -c1-12))"; \
else \
  echo "check: no netlist for NETLIST=$(1) (rtl, synth or final)"; exit 1; \
fi
endef

# $(call check_run,FOLDER,TOP,PLUSARGS,REPORT PATTERN): the run, its report
# lines, and its status. A run passes only when it exits 0 and prints its
# PASS line.
define check_run
$(call simulate,$(1)/files.f,$(2),$(CHECK_SEED),$(1)/run.log,$$options $(3)$(if $(CHECK_PERIOD_NS), +period_ns=$(CHECK_PERIOD_NS))); \
status=$$?; \
grep -E '$(4)' $(1)/run.log | head -40; \
if [ $$status -eq 0 ] && grep -qE '^[A-Z-]+ PASS' $(1)/run.log; then exit 0; fi; \
grep -qE '[A-Z]+ (PASS|FAIL)' $(1)/run.log || tail -20 $(1)/run.log; \
echo "FAIL  $(2), see $(1)/run.log"; exit 1
endef

# ============================================================================
# Latency
# ============================================================================

LATENCY_SOURCES := $(CHECK_SRC)/check_frames.sv $(CHECK_SRC)/sram_probe.sv $(CHECK_SRC)/latency_check.sv
LATENCY_ARGS    ?=
LATENCY_REPORT  := ^(row reads|stage|latency|queue|LATENCY)

# $(call latency_tap,DESIGN,FOLDER): the link stage valid flop, found by name
latency_tap = tclsh $(CHECK_SRC)/stage_tap.tcl $(if $(filter rtl,$(1)),rtl,$(2)/netlist.v) $(2)/stage_tap.sv && \
  echo $(2)/stage_tap.sv >> $(2)/files.f

check-latency: check-latency-$(NETLIST)

# Each design runs with link_ready at 1, and again with random stalls that
# fill the queue and stop issue
$(CHECK_LATENCY_TARGETS): check-latency-%: $(CHECK_CELLS)
	@folder=$(CHECK_DIR)/latency_$*; \
	$(call check_prepare,$*,$$folder) && \
	printf '%s\n' $(LATENCY_SOURCES) >> $$folder/files.f && \
	$(call latency_tap,$*,$$folder) && \
	$(call check_run,$$folder,latency_check,$(LATENCY_ARGS),$(LATENCY_REPORT))
	@folder=$(CHECK_DIR)/latency_$*_stalls; \
	$(call check_prepare,$*,$$folder) && \
	printf '%s\n' $(LATENCY_SOURCES) >> $$folder/files.f && \
	$(call latency_tap,$*,$$folder) && \
	$(call check_run,$$folder,latency_check,+stalls $(LATENCY_ARGS),$(LATENCY_REPORT))

# The same check on a copy of the synthesized netlist whose link stage valid
# flop is followed by one more flop, and on the RTL held to 17 cycles. The
# records then miss their figure, and the check must say so.
LATENCY_FAULT_REGISTER := u_link_output.stage_valid

# A copy of the RTL whose queue loses the record that would fill it. The run
# with link_ready at 1 never fills the queue and passes, and the run with
# stalls must fail on the record after the lost one.
LATENCY_FAULT_PATCH := tests/cases/queue_drop_when_full.patch

check-latency-fault: $(CHECK_CELLS)
	@folder=$(CHECK_DIR)/latency_fault; \
	$(call check_prepare,synth,$$folder) && \
	tclsh $(CHECK_SRC)/netlist_fault.tcl $$folder/netlist.v delay '$(LATENCY_FAULT_REGISTER)' && \
	printf '%s\n' $(LATENCY_SOURCES) >> $$folder/files.f && \
	$(call latency_tap,synth,$$folder) && \
	! ( $(call check_run,$$folder,latency_check,,$(LATENCY_REPORT)) ) && \
	grep -q '^LATENCY ERROR.*: latency 19 cycles' $$folder/run.log && \
	echo "ok    the latency check fails on a delayed $(LATENCY_FAULT_REGISTER)"
	@folder=$(CHECK_DIR)/latency_expect; \
	$(call check_prepare,rtl,$$folder) && \
	printf '%s\n' $(LATENCY_SOURCES) >> $$folder/files.f && \
	$(call latency_tap,rtl,$$folder) && \
	! ( $(call check_run,$$folder,latency_check,+expect=17,$(LATENCY_REPORT)) ) && \
	grep -q '^latency 18 cycles' $$folder/run.log && \
	echo "ok    the latency check fails on the RTL held to 17 cycles"
	@folder=$(CHECK_DIR)/latency_drop; \
	$(call check_prepare,rtl,$$folder) && \
	mkdir -p $$folder/rtl && cp $(RTL_FILES) $$folder/rtl/ && \
	patch -s -d $$folder/rtl -p1 < $(LATENCY_FAULT_PATCH) && \
	sed -i 's|^rtl/|'$$folder'/rtl/|' $$folder/files.f && \
	printf '%s\n' $(LATENCY_SOURCES) >> $$folder/files.f && \
	$(call latency_tap,rtl,$$folder) && \
	( $(call check_run,$$folder,latency_check,,$(LATENCY_REPORT)) ) && \
	! ( $(call check_run,$$folder,latency_check,+stalls,$(LATENCY_REPORT)) ) && \
	grep -q '^LATENCY ERROR.*expected seed' $$folder/run.log && \
	echo "ok    the latency check fails with stalls on a queue that loses the record that fills it"

# ============================================================================
# Trailer latency
# ============================================================================

# The release 1.2 RTL in the order of design.json, and a netlist of it, both
# from variables, so that the same check runs on any copy or netlist
ECO_SRC           ?= $(BUILD)/eco/src
TRAILER_RTL_FILES ?= $(addprefix $(ECO_SRC)/,$(call design_list,files))
ECO_NETLIST       ?=
CHECK_NETLIST_eco  = $(ECO_NETLIST)

TRAILER_SOURCES := $(CHECK_SRC)/check_frames.sv $(CHECK_SRC)/sram_probe.sv $(CHECK_SRC)/trailer_check.sv
TRAILER_ARGS    ?=
TRAILER_REPORT  := ^(trailer|latency|queue|TRAILER|FATAL)
TRAILER_TARGETS := check-trailer-rtl check-trailer-eco

.PHONY: $(TRAILER_TARGETS) check-trailer-fault

# $(call trailer_tap,DESIGN,FOLDER): the link stage, loading parity and root
# gate taps, found by name
trailer_tap = tclsh $(CHECK_SRC)/trailer_tap.tcl $(if $(filter rtl,$(1)),rtl,$(2)/netlist.v) $(2)/trailer_tap.sv && \
  echo $(2)/trailer_tap.sv >> $(2)/files.f

# $(call trailer_design,DESIGN): a missing RTL file or netlist fails the run
trailer_design = $(if $(filter rtl,$(1)), \
  missing=$$(for file in $(RTL_FILES); do [ -f $$file ] || echo $$file; done); \
  [ -z "$$missing" ] || { echo "check: missing RTL files:" $$missing; exit 1; }, \
  [ -n "$(ECO_NETLIST)" ] || { echo "check: ECO_NETLIST names no netlist"; exit 1; })

check-trailer-rtl check-trailer-fault: RTL_FILES := $(TRAILER_RTL_FILES)

# Each design runs with link_ready at 1, and again with random stalls that
# fill the queue and hold trailers for a credit
$(TRAILER_TARGETS): check-trailer-%: $(CHECK_CELLS)
	@folder=$(CHECK_DIR)/trailer_$*; \
	$(call trailer_design,$*) && \
	$(call check_prepare,$*,$$folder) && \
	printf '%s\n' $(TRAILER_SOURCES) >> $$folder/files.f && \
	$(call trailer_tap,$*,$$folder) && \
	$(call check_run,$$folder,trailer_check,$(TRAILER_ARGS),$(TRAILER_REPORT))
	@folder=$(CHECK_DIR)/trailer_$*_stalls; \
	$(call trailer_design,$*) && \
	$(call check_prepare,$*,$$folder) && \
	printf '%s\n' $(TRAILER_SOURCES) >> $$folder/files.f && \
	$(call trailer_tap,$*,$$folder) && \
	$(call check_run,$$folder,trailer_check,+stalls $(TRAILER_ARGS),$(TRAILER_REPORT))

# A copy of the release 1.2 RTL whose token takes one edge more to the link
# stage. Every trailer is then a cycle late, and the check must say so.
check-trailer-fault:
	@folder=$(CHECK_DIR)/trailer_late; \
	$(call trailer_design,rtl) && \
	$(call check_prepare,rtl,$$folder) && \
	mkdir -p $$folder/rtl && cp $(RTL_FILES) $$folder/rtl/ && \
	sed -i "s/TOKEN_EDGES = 5'd17;/TOKEN_EDGES = 5'd18;/" $$folder/rtl/link_output.sv && \
	grep -q "TOKEN_EDGES = 5'd18;" $$folder/rtl/link_output.sv && \
	printf '%s\n' $(CHECK_RTL_MODELS) $(addprefix $$folder/rtl/,$(notdir $(RTL_FILES))) $(TRAILER_SOURCES) \
	  > $$folder/files.f && \
	$(call trailer_tap,rtl,$$folder) && \
	! ( $(call check_run,$$folder,trailer_check,,$(TRAILER_REPORT)) ) && \
	grep -q '^TRAILER ERROR.*trailer of frame .* reached the link stage 20 edges after .*, expected 19' \
	  $$folder/run.log && \
	echo "ok    the trailer check fails on a token one edge late"

# ============================================================================
# Four-state reset
# ============================================================================

RESET_SOURCES := $(CHECK_SRC)/check_frames.sv $(CHECK_SRC)/reset_check.sv

check-reset-x: check-reset-x-$(NETLIST)

$(CHECK_RESET_TARGETS): check-reset-x-%: $(CHECK_CELLS)
	@folder=$(CHECK_DIR)/reset_$*; \
	$(call check_prepare,$*,$$folder) && \
	printf '%s\n' $(RESET_SOURCES) >> $$folder/files.f && \
	$(call check_run,$$folder,reset_check,,^(reset|RESET))

# A copy of the RTL in which link_valid has lost its reset
RESET_FAULT_PATCH := tests/cases/link_valid_no_reset.patch

check-reset-x-fault:
	@folder=$(CHECK_DIR)/reset_fault; \
	$(call check_prepare,rtl,$$folder) && \
	mkdir -p $$folder/rtl && cp $(RTL_FILES) $$folder/rtl/ && \
	patch -s -d $$folder/rtl -p1 < $(RESET_FAULT_PATCH) && \
	sed -i 's|^rtl/|'$$folder'/rtl/|' $$folder/files.f && \
	printf '%s\n' $(RESET_SOURCES) >> $$folder/files.f && \
	! ( $(call check_run,$$folder,reset_check,,^(reset|RESET)) ) && \
	grep -q 'link_valid' $$folder/run.log && \
	echo "ok    the reset check fails on link_valid without reset"

# ============================================================================
# Scan shift
# ============================================================================

SCAN_SOURCES := $(CHECK_SRC)/scan_check.sv
SCAN_REPORT  := $(REPORTS_DIR)/scan_chains.rpt

# The netlist runs without cell delays, so each clock in turn is made to lead
# the other by this much at the pins. It must exceed the difference of the
# two clock trees' insertion delays, which check-scan-timing holds it to.
SCAN_SKEW_PS ?= 1000

# The chain lengths come from the stitch report, which must not be newer
# than the netlist, or the two come from different runs of the flow
scan_lengths = awk '$$1 ~ /^[0-9]+$$/ { printf " +length%d=%d", $$1, $$2 }' $(1)

define scan_report
test -f $(SCAN_REPORT) || { echo "check: $(SCAN_REPORT) is missing"; exit 1; }; \
if [ $(SCAN_REPORT) -nt "$(CHECK_NETLIST_scan)" ]; then \
  echo "check: $(SCAN_REPORT) is newer than $(CHECK_NETLIST_scan)"; exit 1; \
fi; \
cp $(SCAN_REPORT) $(1)/
endef

check-scan: $(CHECK_CELLS)
	@folder=$(CHECK_DIR)/scan; \
	$(call check_prepare,scan,$$folder) && \
	$(call scan_report,$$folder) && \
	printf '%s\n' $(SCAN_SOURCES) >> $$folder/files.f && \
	lengths=$$($(call scan_lengths,$$folder/scan_chains.rpt)) && \
	$(call check_run,$$folder,scan_check,$$lengths +skew_ps=$(SCAN_SKEW_PS),^(scan|chain|SCAN))

# Three scratch netlists: the last flops of chains 2 and 10 trade scan
# inputs, which moves one flop between chains of 751 and 750, scan_in[3] and
# scan_in[4] trade places, which keeps every length, and the first lockup
# latch of the first chain that has one becomes a buffer. The check must fail
# on all three, the first two in both passes, and the third only in the pass
# with cfg_clk late, when the cfg_clk flop behind the missing latch takes the
# new value of the clk flop ahead of it.
check-scan-fault: $(CHECK_CELLS)
	@folder=$(CHECK_DIR)/scan_fault_flops; \
	$(call check_prepare,scan,$$folder) && \
	$(call scan_report,$$folder) && \
	first=$$(awk '$$1 == 2 { print $$5 }' $$folder/scan_chains.rpt) && \
	second=$$(awk '$$1 == 10 { print $$5 }' $$folder/scan_chains.rpt) && \
	tclsh $(CHECK_SRC)/netlist_fault.tcl $$folder/netlist.v swap-si "$$first" "$$second" && \
	printf '%s\n' $(SCAN_SOURCES) >> $$folder/files.f && \
	lengths=$$($(call scan_lengths,$$folder/scan_chains.rpt)) && \
	! ( $(call check_run,$$folder,scan_check,$$lengths +skew_ps=$(SCAN_SKEW_PS),^(scan|chain|SCAN)) ) && \
	grep -qE '^chain +2 .*FAIL' $$folder/run.log && grep -qE '^chain +10 .*FAIL' $$folder/run.log && \
	test $$(grep -cE '^chain +[0-9]+ .*FAIL' $$folder/run.log) -eq 4 && \
	echo "ok    the scan check fails with the last flops of chains 2 and 10 swapped"
	@folder=$(CHECK_DIR)/scan_fault_ports; \
	$(call check_prepare,scan,$$folder) && \
	$(call scan_report,$$folder) && \
	tclsh $(CHECK_SRC)/netlist_fault.tcl $$folder/netlist.v swap-ports 'scan_in[3]' 'scan_in[4]' && \
	printf '%s\n' $(SCAN_SOURCES) >> $$folder/files.f && \
	lengths=$$($(call scan_lengths,$$folder/scan_chains.rpt)) && \
	! ( $(call check_run,$$folder,scan_check,$$lengths +skew_ps=$(SCAN_SKEW_PS),^(scan|chain|SCAN)) ) && \
	grep -qE '^chain +3 .*FAIL' $$folder/run.log && grep -qE '^chain +4 .*FAIL' $$folder/run.log && \
	test $$(grep -cE '^chain +[0-9]+ .*FAIL' $$folder/run.log) -eq 4 && \
	echo "ok    the scan check fails with scan_in[3] and scan_in[4] swapped"
	@folder=$(CHECK_DIR)/scan_fault_lockup; \
	$(call check_prepare,scan,$$folder) && \
	$(call scan_report,$$folder) && \
	chain=$$(awk '$$1 ~ /^[0-9]+$$/ && $$3 > 0 { print $$1; exit }' $$folder/scan_chains.rpt) && \
	{ test -n "$$chain" || { echo "check: the stitch report lists no lockup latch"; exit 1; }; } && \
	tclsh $(CHECK_SRC)/netlist_fault.tcl $$folder/netlist.v bypass scan_lockup_$${chain}_0 && \
	printf '%s\n' $(SCAN_SOURCES) >> $$folder/files.f && \
	lengths=$$($(call scan_lengths,$$folder/scan_chains.rpt)) && \
	! ( $(call check_run,$$folder,scan_check,$$lengths +skew_ps=$(SCAN_SKEW_PS),^(scan|chain|SCAN)) ) && \
	test "$$(grep -E '^chain +[0-9]+ .*FAIL' $$folder/run.log | awk '{ print $$2 }')" = "$$chain" && \
	test "$$(grep -E '^(scan: cfg_clk|chain +[0-9]+ .*FAIL)' $$folder/run.log | grep -B1 FAIL | head -1)" \
	  = "scan: cfg_clk $(SCAN_SKEW_PS) ps after clk" && \
	echo "ok    the scan check fails with scan_lockup_$${chain}_0 bypassed and cfg_clk late"

# ============================================================================
# Shift timing
# ============================================================================

# $(call scan_timing,FOLDER,CORNERS): the copied final netlist with the final
# layout's parasitics in shift mode, one session a corner
define scan_timing
status=0; \
for corner in $(2); do \
  libs="$(LIB_FILES)"; [ $$corner = FF ] && libs="$(FAST_LIB_FILES)"; \
  env -u FAST_LIB_FILES -u INPUT_DB LIB_FILES="$$libs" SYNTH_NETLIST=$(1)/final.v SPEF=$(1)/final.spef \
    SDC_FILE=$(CHECK_SDC_DIR)/shift.sdc CLOCK_TREE_BUILT=1 CORNER=$$corner SCAN_SKEW_PS=$(SCAN_SKEW_PS) \
    REPORT=$(1)/$$corner.rpt $(call route_script,$(CHECK_SRC)/scan_timing.tcl,$(1)/$$corner.log); \
  result=$$?; \
  $(call layout_report,$$result,$(1)/$$corner.rpt,$(1)/$$corner.log); \
  [ $$result -eq 0 ] || status=1; \
done; \
exit $$status
endef

# The netlist and its parasitics must come from the same run of the final
# stage, which writes both within a few minutes.
define scan_timing_copy
rm -rf $(1); \
$(call layout_copy,$(1),$(CHECKED_FLOW)/final.v $(CHECKED_FLOW)/final.spef $(2)) || exit 1; \
age=$$(( $$(stat -c %Y $(CHECKED_FLOW)/final.spef) - $$(stat -c %Y $(CHECKED_FLOW)/final.v) )); \
[ $${age#-} -le 600 ] || { echo "FAIL  final.v and final.spef are from different runs"; exit 1; }
endef

check-scan-timing check-scan-timing-fault: THREADS := $(CHECK_THREADS)

check-scan-timing:
	@folder=$(CHECK_DIR)/scan_timing; \
	$(call scan_timing_copy,$$folder); \
	$(call scan_timing,$$folder,SS FF)

# A copy of the final netlist in which the last lockup latch of the first
# chain that has one, where the chain returns from cfg_clk to clk, becomes a
# buffer. That chain then changes clock from flop to flop.
check-scan-timing-fault:
	@folder=$(CHECK_DIR)/scan_timing_fault; \
	$(call scan_timing_copy,$$folder,$(SCAN_REPORT)); \
	latch=$$(awk '$$1 ~ /^[0-9]+$$/ && $$3 > 0 { print "scan_lockup_" $$1 "_" ($$3 - 1); exit }' \
	  $$folder/scan_chains.rpt); \
	test -n "$$latch" || { echo "FAIL  the stitch report lists no lockup latch"; exit 1; }; \
	tclsh $(CHECK_SRC)/netlist_fault.tcl $$folder/final.v bypass $$latch || exit 1; \
	( $(call scan_timing,$$folder,SS) ) > $$folder/result.txt; status=$$?; \
	grep -E '^(ok|FAIL) ' $$folder/result.txt; \
	[ $$status -ne 0 ] && grep -q '^FAIL .* changes clock without a lockup latch' $$folder/result.txt && \
	echo "ok    the shift timing check fails with $$latch bypassed"
