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
  "_3061_", "_3065_", "hold13882", "hold13899", "hold13924", "hold13934", "hold13937",
  "rebuffer5443", "rebuffer78", "rebuffer79", "u_cfg_regs._08943_", "u_cfg_regs._09506_",
  "u_cfg_regs._09521_", "u_cfg_regs._09522_", "u_cfg_regs._09524_", "u_cfg_regs._09525_",
  "u_cfg_regs._09527_", "u_cfg_regs._09528_", "u_cfg_regs._09531_", "u_cfg_regs._09535_",
  "u_cfg_regs._09538_", "u_cfg_regs._09539_", "u_cfg_regs._09540_", "u_cfg_regs._09545_",
  "u_cfg_regs._09546_", "u_cfg_regs._11330_", "u_cfg_regs._11331_", "u_claim_table._4111_",
  "u_frame_ctrl._174_", "u_frame_ctrl._305_", "u_frame_ctrl._306_", "u_link_output._3162_",
  "u_link_output._3164_", "u_link_output._3166_", "u_link_output._3168_", "u_link_output._3170_",
  "u_link_output._3172_", "u_link_output._3174_", "u_link_output._3176_", "u_link_output._3178_",
  "u_link_output._3180_", "u_link_output._3182_", "u_link_output._3184_", "u_link_output._3186_",
  "u_link_output._3188_", "u_link_output._3190_", "u_link_output._3192_", "u_link_output._3194_",
  "u_link_output._3196_", "u_link_output._3198_", "u_link_output._3200_", "u_link_output._3202_",
  "u_link_output._3204_", "u_link_output._3206_", "u_link_output._3208_", "u_link_output._3210_",
  "u_link_output._3212_", "u_link_output._3214_", "u_link_output._3216_", "u_link_output._3218_",
  "u_link_output._3220_", "u_link_output._3222_", "u_link_output._3224_", "u_link_output._3226_",
  "u_link_output._3228_", "u_link_output._3230_", "u_link_output._3232_", "u_link_output._3234_",
  "u_link_output._3236_", "u_link_output._3238_", "u_link_output._3240_", "u_link_output._3242_",
  "u_link_output._3244_", "u_link_output._3246_", "u_link_output._3248_", "u_link_output._3250_",
  "u_link_output._3252_", "u_link_output._3254_", "u_link_output._3256_", "u_link_output._4263_",
  "u_link_output._4264_", "u_link_output._4265_", "u_link_output._4266_", "u_link_output._4267_",
  "u_link_output._4268_", "u_link_output._4269_", "u_link_output._4270_", "u_link_output._4271_",
  "u_link_output._4272_", "u_link_output._4273_", "u_link_output._4274_", "u_link_output._4275_",
  "u_link_output._4276_", "u_link_output._4277_", "u_link_output._4282_"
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
