# ============================================================================
# tools.mk    Tool commands, versions and thread counts
# ============================================================================

# Every tool run takes exactly this many threads.
THREADS := 8

# ============================================================================
# Synthesis: gatesyn
# ============================================================================

SYNTH         := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
SYNTH_SCRIPT  := tools/synth.tcl

# $(call synthesize,LOG)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# ============================================================================
# Place and route: laypnr, on OpenROAD's commands
# ============================================================================

ROUTER         := laypnr
ROUTER_VERSION := $(shell $(ROUTER) --version 2>/dev/null | head -1)

# $(call route_script,SCRIPT,LOG)
route_script = $(ROUTER) -exit -no_splash -no_init -threads $(THREADS) $(1) > $(2) 2>&1

# The router's hold repair pads ends that already meet the margin. The ECO
# repairs only the ends that miss it, so that the patch stays small.
HOLD_REPAIR_OPTIONS := -hold_missed_only

# The tree builder spends skew on timing unless a limit bounds it. The
# compact derivative bounds all skew of its tree, so that the ungated branch
# at the clock root and the gated leaves are balanced.
COMPACT_CTS_OPTIONS := -max_skew 30

# ============================================================================
# Pictures: OpenROAD's GUI, off screen
# ============================================================================

# $(call draw_script,SCRIPT,LOG)
draw_script = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# The views' check times the block and its models in OpenROAD, the timer that
# sign-off and the integrator's top use, one corner a session.
VIEW_TIMER := openroad -no_splash -no_init -threads 1 -exit

# ============================================================================
# Equivalence: eqcheck
# ============================================================================

EQUIV := eqcheck

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down. Proofs that run
# side by side name folders of their own in EQUIV_FOLDER.
EQUIV_FOLDER ?= equiv

# $(call prove_equal,NETLIST,LOG)
prove_equal = mkdir -p $(BUILD) && equiv=$$(realpath $(BUILD))/$(EQUIV_FOLDER) \
  && rm -rf $$equiv && mkdir -p $$equiv/in \
  && cp -r $(SYNTH_DIR)/stages $$equiv/in/stages \
  && $(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIB_FILES)) \
       --remove-port scan_out --threads $(THREADS) -o $$equiv/in/ref.v $(RTL_FILES) \
       > $(2) 2>&1 \
  && tclsh tools/eqcheck_job.tcl $(1) $$equiv $(DESIGN_NAME) $(THREADS) $(LIB_FILES) \
  && cd $$equiv && $(EQUIV) --config job.yaml >> $(2) 2>&1

# A proof that ended on a difference at the named output port
# $(call equiv_differs,PORT,LOG)
equiv_differs = grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(2) && grep -q 'Found difference for PO: $(1) ' $(2)

# ============================================================================
# Simulation: Poppy
# ============================================================================

SIMULATOR         := poppy
SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null | head -1)
SIM_THREADS       := 3

# Netlists take the kit's cell models with their specify blocks off
SIM_GATE_OPTIONS := -nospecify

# $(call simulate,FILE_LIST,TOP,SEED,LOG,OPTIONS AND PLUSARGS)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  $(5) > $(4) 2>&1

# A random start of every two-state variable of one module, drawn from
# SEED. SIM_REDRAW then names the call that draws them again in mid-run.
# A netlist's cell models need --two-state-untimed for that call.
# $(call SIM_RANDOM_START,SEED,MODULE)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2) --two-state-untimed -DSIM_REDRAW=\$$poppy_redraw

# One testbench run for tests/run_bench.sh, which puts its file list and top
# in place of {files} and {top} and adds the run's plusargs. The simulator's
# own lines after the bench's last start with "poppy:".
BENCH_SIMULATOR       := $(SIMULATOR) sim -f {files} --top {top} --seed 1 --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS)
BENCH_SIMULATOR_LINES := ^poppy:

# ============================================================================
# Own layout checks: activity runs and the RTL's registers
# ============================================================================

# These checks run beside a layout run, so each takes three threads.
CHECK_THREADS := 3

# Poppy's VCD of the routed netlist took about a minute a simulated
# microsecond, so activity comes from a binary of its Verilator interface,
# whose $dumpfile writes SAIF. Net names begin with an underscore.
# $(call build_traced,FILE_LIST,TOP,FOLDER,LOG)
build_traced = $(SIMULATOR) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal \
  -j $(CHECK_THREADS) --top-module $(2) --Mdir $(3) -f $(1) > $(4) 2>&1

# $(call run_traced,FOLDER,TOP,PLUSARGS,LOG)
run_traced = $(1)/V$(2) $(3) > $(4) 2>&1

# The RTL as word-level cells in JSON, unoptimized, for the list of copies
# $(call rtl_registers,JSON,LOG)
rtl_registers = $(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIB_FILES)) --threads $(CHECK_THREADS) \
  --json $(1) -o $(basename $(1)).v $(RTL_FILES) > $(2) 2>&1

# The change's patch module mapped onto the spare types alone, for area,
# with every other cell of the library barred
# $(call map_to_spares,MODULE,BARRED CELLS,NETLIST,LOG)
map_to_spares = $(SYNTH) --top links_patch $(addprefix --lib ,$(SYNTH_LIB_FILES)) --threads $(THREADS) \
  $$(sed 's/^/--dont-use /' $(2)) -o $(3) $(1) > $(4) 2>&1
