# ============================================================================
# chirchiq_ltl_eco.toml    Sign-off of release 1.2, the trailer ECO
# ============================================================================

include = "signoff/chirchiq_ltl.limits.toml"
design  = "eco/design.json"

# The patched RTL, its synthesis and the ECO's final layout
[files]
synth = "build/eco/synth/chirchiq_ltl.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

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
files    = ["build/eco/src/tb/ltl_model.sv", "build/eco/src/tb/root_gates_tb.sv"]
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

# The block is fed from the ASIC's bump array, 50 um apart for each rail, with
# the ground bumps offset by half a pitch in x and y. Each bump is a 16 um pad
# over the M9 mesh, so each one feeds the M9 straps of its net under the pad,
# at its centre and 6 um to either side.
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
  ["M9", 178.58, 125.0], ["M9", 178.58, 131.0], ["M9", 221.78, 19.0], ["M9", 221.78, 25.0],
  ["M9", 221.78, 31.0], ["M9", 227.18, 19.0], ["M9", 227.18, 25.0], ["M9", 227.18, 31.0],
  ["M9", 221.78, 69.0], ["M9", 221.78, 75.0], ["M9", 221.78, 81.0], ["M9", 227.18, 69.0],
  ["M9", 227.18, 75.0], ["M9", 227.18, 81.0], ["M9", 221.78, 119.0], ["M9", 221.78, 125.0],
  ["M9", 221.78, 131.0], ["M9", 227.18, 119.0], ["M9", 227.18, 125.0], ["M9", 227.18, 131.0]
]
sources.VSS = [
  ["M9", 46.28, 44.0], ["M9", 46.28, 50.0], ["M9", 46.28, 56.0], ["M9", 51.68, 44.0],
  ["M9", 51.68, 50.0], ["M9", 51.68, 56.0], ["M9", 57.08, 44.0], ["M9", 57.08, 50.0],
  ["M9", 57.08, 56.0], ["M9", 46.28, 94.0], ["M9", 46.28, 100.0], ["M9", 46.28, 106.0],
  ["M9", 51.68, 94.0], ["M9", 51.68, 100.0], ["M9", 51.68, 106.0], ["M9", 57.08, 94.0],
  ["M9", 57.08, 100.0], ["M9", 57.08, 106.0], ["M9", 46.28, 144.0], ["M9", 46.28, 150.0],
  ["M9", 46.28, 156.0], ["M9", 51.68, 144.0], ["M9", 51.68, 150.0], ["M9", 51.68, 156.0],
  ["M9", 57.08, 144.0], ["M9", 57.08, 150.0], ["M9", 57.08, 156.0], ["M9", 94.88, 44.0],
  ["M9", 94.88, 50.0], ["M9", 94.88, 56.0], ["M9", 100.28, 44.0], ["M9", 100.28, 50.0],
  ["M9", 100.28, 56.0], ["M9", 105.68, 44.0], ["M9", 105.68, 50.0], ["M9", 105.68, 56.0],
  ["M9", 94.88, 94.0], ["M9", 94.88, 100.0], ["M9", 94.88, 106.0], ["M9", 100.28, 94.0],
  ["M9", 100.28, 100.0], ["M9", 100.28, 106.0], ["M9", 105.68, 94.0], ["M9", 105.68, 100.0],
  ["M9", 105.68, 106.0], ["M9", 94.88, 144.0], ["M9", 94.88, 150.0], ["M9", 94.88, 156.0],
  ["M9", 100.28, 144.0], ["M9", 100.28, 150.0], ["M9", 100.28, 156.0], ["M9", 105.68, 144.0],
  ["M9", 105.68, 150.0], ["M9", 105.68, 156.0], ["M9", 143.48, 44.0], ["M9", 143.48, 50.0],
  ["M9", 143.48, 56.0], ["M9", 148.88, 44.0], ["M9", 148.88, 50.0], ["M9", 148.88, 56.0],
  ["M9", 154.28, 44.0], ["M9", 154.28, 50.0], ["M9", 154.28, 56.0], ["M9", 143.48, 94.0],
  ["M9", 143.48, 100.0], ["M9", 143.48, 106.0], ["M9", 148.88, 94.0], ["M9", 148.88, 100.0],
  ["M9", 148.88, 106.0], ["M9", 154.28, 94.0], ["M9", 154.28, 100.0], ["M9", 154.28, 106.0],
  ["M9", 143.48, 144.0], ["M9", 143.48, 150.0], ["M9", 143.48, 156.0], ["M9", 148.88, 144.0],
  ["M9", 148.88, 150.0], ["M9", 148.88, 156.0], ["M9", 154.28, 144.0], ["M9", 154.28, 150.0],
  ["M9", 154.28, 156.0], ["M9", 197.48, 44.0], ["M9", 197.48, 50.0], ["M9", 197.48, 56.0],
  ["M9", 202.88, 44.0], ["M9", 202.88, 50.0], ["M9", 202.88, 56.0], ["M9", 197.48, 94.0],
  ["M9", 197.48, 100.0], ["M9", 197.48, 106.0], ["M9", 202.88, 94.0], ["M9", 202.88, 100.0],
  ["M9", 202.88, 106.0], ["M9", 197.48, 144.0], ["M9", 197.48, 150.0], ["M9", 197.48, 156.0],
  ["M9", 202.88, 144.0], ["M9", 202.88, 150.0], ["M9", 202.88, 156.0]
]

# ============================================================================
# Committed views
# ============================================================================

# The abstract and the timing models in views/ are those of release 1.2,
# the copies that make eco-views-commit takes of the ECO database's views.
[[rebuilt]]
committed = "views/chirchiq_ltl.lef"
built     = "build/eco/views/chirchiq_ltl.lef"

[[rebuilt]]
committed = "views/chirchiq_ltl_*.lib"
built     = "build/eco/views/chirchiq_ltl_*.lib"

# ============================================================================
# Frozen layout
# ============================================================================

# The ECO starts from the routed release 1.1 layout. Ports, pins, their order
# and the outline stay, and no cell of the start moves. Cells are removed only
# where the patch's cones replace them.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
# The removed cells are those that the ECO's cone stage lists as left
# without a load once the patched cones drive their registers: the old
# terms of the finish and swap condition, the occupancy count, the link
# stage data, the REPLACED event and read bit 0, with their buffers.
except = [
  "_3059_", "_3063_", "hold11770", "hold11773", "hold11787", "hold11789", "hold11790", "hold11795",
  "hold11802", "hold11811", "hold11812", "hold11823", "hold11828", "hold12373", "hold12398",
  "hold12429", "hold12436", "hold12458", "hold12487", "hold12541", "hold12546", "hold12986",
  "hold9175", "hold9180", "hold9205", "hold9206", "hold9217", "hold9226", "hold9228", "hold9230",
  "hold9245", "hold9250", "hold9258", "hold9265", "hold9267", "hold9268", "hold9269", "hold9270",
  "hold9273", "hold9275", "hold9279", "rebuffer5240", "rebuffer79", "u_cfg_regs._09091_",
  "u_cfg_regs._09655_", "u_cfg_regs._09656_", "u_cfg_regs._09671_", "u_cfg_regs._09672_",
  "u_cfg_regs._09673_", "u_cfg_regs._09675_", "u_cfg_regs._09676_", "u_cfg_regs._09678_",
  "u_cfg_regs._09679_", "u_cfg_regs._09680_", "u_cfg_regs._09682_", "u_cfg_regs._09683_",
  "u_cfg_regs._09687_", "u_cfg_regs._09690_", "u_cfg_regs._09691_", "u_cfg_regs._09692_",
  "u_cfg_regs._09693_", "u_cfg_regs._09694_", "u_cfg_regs._09701_", "u_cfg_regs._11542_",
  "u_cfg_regs._11543_", "u_link_output._3372_", "u_link_output._3373_", "u_link_output._3375_",
  "u_link_output._3377_", "u_link_output._3379_", "u_link_output._3381_", "u_link_output._3383_",
  "u_link_output._3385_", "u_link_output._3387_", "u_link_output._3389_", "u_link_output._3391_",
  "u_link_output._3393_", "u_link_output._3395_", "u_link_output._3397_", "u_link_output._3399_",
  "u_link_output._3401_", "u_link_output._3403_", "u_link_output._3405_", "u_link_output._3407_",
  "u_link_output._3409_", "u_link_output._3411_", "u_link_output._3413_", "u_link_output._3415_",
  "u_link_output._3417_", "u_link_output._3419_", "u_link_output._3421_", "u_link_output._3423_",
  "u_link_output._3425_", "u_link_output._3427_", "u_link_output._3429_", "u_link_output._3431_",
  "u_link_output._3433_", "u_link_output._3435_", "u_link_output._3437_", "u_link_output._3439_",
  "u_link_output._3441_", "u_link_output._3443_", "u_link_output._3445_", "u_link_output._3447_",
  "u_link_output._3449_", "u_link_output._3451_", "u_link_output._3453_", "u_link_output._3455_",
  "u_link_output._3457_", "u_link_output._3459_", "u_link_output._3461_", "u_link_output._3463_",
  "u_link_output._3465_", "u_link_output._3467_", "u_link_output._4666_", "u_link_output._4667_",
  "u_link_output._4669_", "u_link_output._4671_", "u_link_output._4672_", "u_link_output._4673_",
  "u_link_output._4674_", "u_link_output._4675_", "u_link_output._4676_", "u_link_output._4677_",
  "u_link_output._4678_", "u_link_output._4679_", "u_link_output._4680_", "u_link_output._4686_",
  "u_seed_reader._10297_", "u_seed_reader._10301_", "u_seed_reader._10304_",
  "u_seed_reader._10305_"
]
reason = "logic of the start that the patched cones replace, left without a load and removed"

# ============================================================================
# ECO size
# ============================================================================

# Set from the patch before its first layout run. The patch adds 49
# registers, which become scan flops, and about 180 gates: the 28 trailer
# field loads, 48 link-stage data selects, the 12-bit seed count and the
# 5-bit token countdown with their adders, a third input to the occupancy
# count, and the finish, swap, root-gate, REPLACED and FORMAT read terms.
# Hold and setup repair of the new paths and scan links is allowed about
# 100 buffers.
[[goal]]
figure = "cells_added"
max    = 400

# The gates that computed the replaced terms of the start (finish and swap,
# occupancy count, link-stage data, REPLACED event, read bit 0), about 80,
# with room for the buffers on those nets. Repair may not remove start cells.
[[goal]]
figure = "cells_removed"
max    = 150

# Every net with a new, moved or reconnected pin: about 330 nets driven by
# new cells, 300 start nets that gain a load or lose one, two scan links for
# each new flop and the clock leaf nets that gain flops
[[goal]]
figure = "nets_rerouted"
max    = 1000
