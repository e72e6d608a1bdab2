# ============================================================================
# common.sdc    Drive, load, derates and resets of both modes
# ============================================================================

# The mode file sets crossing_bound and reads this file after its clocks and
# case analysis, ahead of the port delays. Times are in ps, loads in fF.

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so they take twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and cfg_rst_n only reach the clear pins of the reset synchronizers,
# whose release is resynchronized, so their wires are bounded like a crossing.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n cfg_rst_n}]

# Assertion is asynchronous and release is synchronized, so removal is not
# checked against either clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
