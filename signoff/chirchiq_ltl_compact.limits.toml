# ============================================================================
# chirchiq_ltl_compact.limits.toml    Compact derivative sign-off limits
# ============================================================================

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power estimates for static IR drop
[power.macro_mw]
fakeram_256x128    = 3.0
fakeregfile_128x64 = 1.0

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk", "cfg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ============================================================================
# Ports
# ============================================================================

# Drive and load of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Segment interface, with the sorter abutting
[[timing.port]]
name      = ["seg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Link interface
[[timing.port]]
name      = ["link_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Control port on cfg_clk
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every timed port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Goals
# ============================================================================

# Candidate pairs per cycle in the sustained workload. The first synthesis
# set the lane count to four, at which the designed rate is 4.0.
[[goal]]
figure = "bench_pairs_per_cycle"
min    = 3.95

# The derivative's outline: a 1.4:1 rectangle at least 20% below the
# 39,150 um2 of the released block
[[goal]]
figure = "die_area_um2"
max    = 31320
