# ============================================================================
# chirchiq_ltl_fast.limits.toml    1.2 GHz speed grade sign-off limits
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

# SRAM power estimates for static IR drop: 3 mW and 1 mW at 1.06 GHz,
# scaled with the clock to 1.2 GHz and rounded up
[power.macro_mw]
fakeram_256x128    = 3.40
fakeregfile_128x64 = 1.14

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833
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

# Segment interface, with the sorter abutting: 380 ps of 943 ps, the same
# share of the faster period, rounded up
[[timing.port]]
name      = ["seg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.336]
output_ns = [0.0, 0.336]

# Link interface: 470 ps of 943 ps, the same share of the faster period,
# rounded up
[[timing.port]]
name      = ["link_*"]
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]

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

# The compact derivative's die, 209.304 by 149.310 um, unchanged
[[goal]]
figure = "die_area_um2"
min    = 31245
max    = 31252
