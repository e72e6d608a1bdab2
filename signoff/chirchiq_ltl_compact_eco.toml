# ============================================================================
# chirchiq_ltl_compact_eco.toml    Sign-off of release 1.4, links only
# ============================================================================

include = "signoff/chirchiq_ltl_compact.limits.toml"
design  = "links/design.json"

# The twice-patched RTL, its synthesis and its layout by the derivative's
# flow
[files]
synth = "build/links/synth/chirchiq_ltl.v"
def   = "build/links/flow/final.def"
gds   = "build/links/flow/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Scan ports in functional mode
# ============================================================================

# The chains do not shift in func, and the specification gives the scan ports
# no budget there. They keep their shift share of the period, 40%.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ============================================================================
# SRAMs, with the project's own models
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ============================================================================
# Second testbench
# ============================================================================

# The root clock-gate enables are internal, and the design's own bench must
# not look inside it. This bench binds a probe to the clock-gate cell, which
# the flattened RTL of the mutants keeps, and holds each enable at 0 while its
# unit has nothing to do.
[[extra_bench]]
top      = "root_gates_tb"
files    = ["build/links/src/tb/ltl_model.sv", "build/links/src/tb/root_gates_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops, chains and lockup latches are put in by the layout flow after the first placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request*"]
reason = "four-phase request from cfg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.acknowledge*"]
reason = "four-phase acknowledge from clk back into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.capture_write*", "u_cfg_port.capture_address*", "u_cfg_port.capture_data*"]
reason = "captured access, held by the control side until the acknowledge is seen, read by the core under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.core_rdata*"]
reason = "read data, held by the core while the acknowledge is high, taken by the control side under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through a reset synchronizer; rst_n also into cfg_clk for the control side"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "the resets are held inactive by the tester while the chains shift"

# ============================================================================
# Supply bumps for the static drop
# ============================================================================

# The block is fed from the ASIC's bump array of release 1.2's configuration,
# taken from the die's origin: 50 um apart for each rail, with the ground
# bumps offset by half a pitch in x and y. Each bump is a 16 um pad over the
# M9 mesh, so each one feeds the M9 straps of its net lying wholly under the
# pad, at its centre and 6 um to either side. On this die VDD has 12 bumps
# and VSS 8 whole ones and the lowest points of 4 more.
#
# Generated: the table below is what compact/bump_points.py prints for the
# derivative's grid (build/compact/flow/3_pdn.def); make compact-bump-check
# compares the two.
[power]
sources.VDD = [
  ["M9", 21.98, 19.0], ["M9", 21.98, 25.0], ["M9", 21.98, 31.0], ["M9", 27.38, 19.0],
  ["M9", 27.38, 25.0], ["M9", 27.38, 31.0], ["M9", 21.98, 69.0], ["M9", 21.98, 75.0],
  ["M9", 21.98, 81.0], ["M9", 27.38, 69.0], ["M9", 27.38, 75.0], ["M9", 27.38, 81.0],
  ["M9", 21.98, 119.0], ["M9", 21.98, 125.0], ["M9", 21.98, 131.0], ["M9", 27.38, 119.0],
  ["M9", 27.38, 125.0], ["M9", 27.38, 131.0], ["M9", 70.58, 19.0], ["M9", 70.58, 25.0],
  ["M9", 70.58, 31.0], ["M9", 75.98, 19.0], ["M9", 75.98, 25.0], ["M9", 75.98, 31.0],
  ["M9", 81.38, 19.0], ["M9", 81.38, 25.0], ["M9", 81.38, 31.0], ["M9", 70.58, 69.0],
  ["M9", 70.58, 75.0], ["M9", 70.58, 81.0], ["M9", 75.98, 69.0], ["M9", 75.98, 75.0],
  ["M9", 75.98, 81.0], ["M9", 81.38, 69.0], ["M9", 81.38, 75.0], ["M9", 81.38, 81.0],
  ["M9", 70.58, 119.0], ["M9", 70.58, 125.0], ["M9", 70.58, 131.0], ["M9", 75.98, 119.0],
  ["M9", 75.98, 125.0], ["M9", 75.98, 131.0], ["M9", 81.38, 119.0], ["M9", 81.38, 125.0],
  ["M9", 81.38, 131.0], ["M9", 119.18, 19.0], ["M9", 119.18, 25.0], ["M9", 119.18, 31.0],
  ["M9", 124.58, 19.0], ["M9", 124.58, 25.0], ["M9", 124.58, 31.0], ["M9", 129.98, 19.0],
  ["M9", 129.98, 25.0], ["M9", 129.98, 31.0], ["M9", 119.18, 69.0], ["M9", 119.18, 75.0],
  ["M9", 119.18, 81.0], ["M9", 124.58, 69.0], ["M9", 124.58, 75.0], ["M9", 124.58, 81.0],
  ["M9", 129.98, 69.0], ["M9", 129.98, 75.0], ["M9", 129.98, 81.0], ["M9", 119.18, 119.0],
  ["M9", 119.18, 125.0], ["M9", 119.18, 131.0], ["M9", 124.58, 119.0], ["M9", 124.58, 125.0],
  ["M9", 124.58, 131.0], ["M9", 129.98, 119.0], ["M9", 129.98, 125.0], ["M9", 129.98, 131.0],
  ["M9", 173.18, 19.0], ["M9", 173.18, 25.0], ["M9", 173.18, 31.0], ["M9", 178.58, 19.0],
  ["M9", 178.58, 25.0], ["M9", 178.58, 31.0], ["M9", 173.18, 69.0], ["M9", 173.18, 75.0],
  ["M9", 173.18, 81.0], ["M9", 178.58, 69.0], ["M9", 178.58, 75.0], ["M9", 178.58, 81.0],
  ["M9", 173.18, 119.0], ["M9", 173.18, 125.0], ["M9", 173.18, 131.0], ["M9", 178.58, 119.0],
  ["M9", 178.58, 125.0], ["M9", 178.58, 131.0]
]
sources.VSS = [
  ["M9", 46.28, 44.0], ["M9", 46.28, 50.0], ["M9", 46.28, 56.0], ["M9", 51.68, 44.0],
  ["M9", 51.68, 50.0], ["M9", 51.68, 56.0], ["M9", 57.08, 44.0], ["M9", 57.08, 50.0],
  ["M9", 57.08, 56.0], ["M9", 46.28, 94.0], ["M9", 46.28, 100.0], ["M9", 46.28, 106.0],
  ["M9", 51.68, 94.0], ["M9", 51.68, 100.0], ["M9", 51.68, 106.0], ["M9", 57.08, 94.0],
  ["M9", 57.08, 100.0], ["M9", 57.08, 106.0], ["M9", 46.28, 144.0], ["M9", 51.68, 144.0],
  ["M9", 57.08, 144.0], ["M9", 94.88, 44.0], ["M9", 94.88, 50.0], ["M9", 94.88, 56.0],
  ["M9", 100.28, 44.0], ["M9", 100.28, 50.0], ["M9", 100.28, 56.0], ["M9", 105.68, 44.0],
  ["M9", 105.68, 50.0], ["M9", 105.68, 56.0], ["M9", 94.88, 94.0], ["M9", 94.88, 100.0],
  ["M9", 94.88, 106.0], ["M9", 100.28, 94.0], ["M9", 100.28, 100.0], ["M9", 100.28, 106.0],
  ["M9", 105.68, 94.0], ["M9", 105.68, 100.0], ["M9", 105.68, 106.0], ["M9", 94.88, 144.0],
  ["M9", 100.28, 144.0], ["M9", 105.68, 144.0], ["M9", 143.48, 44.0], ["M9", 143.48, 50.0],
  ["M9", 143.48, 56.0], ["M9", 148.88, 44.0], ["M9", 148.88, 50.0], ["M9", 148.88, 56.0],
  ["M9", 154.28, 44.0], ["M9", 154.28, 50.0], ["M9", 154.28, 56.0], ["M9", 143.48, 94.0],
  ["M9", 143.48, 100.0], ["M9", 143.48, 106.0], ["M9", 148.88, 94.0], ["M9", 148.88, 100.0],
  ["M9", 148.88, 106.0], ["M9", 154.28, 94.0], ["M9", 154.28, 100.0], ["M9", 154.28, 106.0],
  ["M9", 143.48, 144.0], ["M9", 148.88, 144.0], ["M9", 154.28, 144.0], ["M9", 197.48, 44.0],
  ["M9", 197.48, 50.0], ["M9", 197.48, 56.0], ["M9", 202.88, 44.0], ["M9", 202.88, 50.0],
  ["M9", 202.88, 56.0], ["M9", 197.48, 94.0], ["M9", 197.48, 100.0], ["M9", 197.48, 106.0],
  ["M9", 202.88, 94.0], ["M9", 202.88, 100.0], ["M9", 202.88, 106.0], ["M9", 197.48, 144.0],
  ["M9", 202.88, 144.0]
]


# ============================================================================
# Committed views
# ============================================================================

# The abstract and the timing models in views/links/ are those of release
# 1.4, the copies that make links-views-commit takes of its views.
[[rebuilt]]
committed = "views/links/chirchiq_ltl.lef"
built     = "build/links/views/chirchiq_ltl.lef"

[[rebuilt]]
committed = "views/links/chirchiq_ltl_*.lib"
built     = "build/links/views/chirchiq_ltl_*.lib"
