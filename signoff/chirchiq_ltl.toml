# ============================================================================
# chirchiq_ltl.toml    Sign-off configuration of the block
# ============================================================================

include = "signoff/chirchiq_ltl.limits.toml"
design  = "design.json"

# The layout stage that files.def names; final once routing is in the flow.
[vars]
stage = "final"

[files]
synth = "build/synth/chirchiq_ltl.v"
def   = "build/flow/$stage.def"
gds   = "build/flow/$stage.gds"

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
