# ============================================================================
# func.sdc    Functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period   833
set config_period 10000

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off, so every scan flop and clock gate takes functional data.
set_case_analysis 0 [get_ports scan_en]

set crossing_bound $core_period
source [file join [file dirname [info script]] common.sdc]

# ============================================================================
# Clock domain crossings
# ============================================================================

# clk and cfg_clk are asynchronous in this mode. Every path between them
# passes a two-flop synchronizer or is held data qualified by one, so setup is
# bounded to one period of the faster clock and hold is not checked.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to [get_clocks clk]

# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ============================================================================
# Port budgets from the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set core_arrival   [at_mean_arrival clk]
set config_arrival [at_mean_arrival cfg_clk]

# Segment input, with the sorter abutting
set segment_inputs [get_ports {seg_valid seg_data[*] seg_eof}]
set_input_delay  {*}$core_arrival -max 336 $segment_inputs
set_input_delay  {*}$core_arrival -min 0   $segment_inputs
set_output_delay {*}$core_arrival -max 336 [get_ports seg_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports seg_ready]

# Link output
set link_outputs [get_ports {link_valid link_data[*]}]
set_input_delay  {*}$core_arrival -max 416 [get_ports link_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports link_ready]
set_output_delay {*}$core_arrival -max 416 $link_outputs
set_output_delay {*}$core_arrival -min 0   $link_outputs

# Control port
set config_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$config_arrival -max 4000 $config_inputs
set_input_delay  {*}$config_arrival -min 0    $config_inputs
set_output_delay {*}$config_arrival -max 4000 $config_outputs
set_output_delay {*}$config_arrival -min 0    $config_outputs

# The chains do not shift here, but scan_in still reaches the scan inputs and
# scan_out still leaves the last flops. Both keep the share of the period that
# they have in shift (4 ns of 10 ns), so that no path is left untimed.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay  {*}$core_arrival -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core_arrival -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0            [get_ports {scan_out[*]}]
