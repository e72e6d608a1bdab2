# ============================================================================
# shift.sdc    Scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# The tester holds scan_en high for the whole shift, so every scan flop takes
# its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set crossing_bound $shift_period
source [file join [file dirname [info script]] common.sdc]

# ============================================================================
# Port budgets from the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set core_arrival   [at_mean_arrival clk]
set config_arrival [at_mean_arrival cfg_clk]

set tester_budget 4000

# Core clock ports, scan chains included
set core_inputs  [get_ports {seg_valid seg_data[*] seg_eof link_ready scan_en scan_in[*]}]
set core_outputs [get_ports {seg_ready link_valid link_data[*] scan_out[*]}]
set_input_delay  {*}$core_arrival -max $tester_budget $core_inputs
set_input_delay  {*}$core_arrival -min 0              $core_inputs
set_output_delay {*}$core_arrival -max $tester_budget $core_outputs
set_output_delay {*}$core_arrival -min 0              $core_outputs

# Control port
set config_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$config_arrival -max $tester_budget $config_inputs
set_input_delay  {*}$config_arrival -min 0              $config_inputs
set_output_delay {*}$config_arrival -max $tester_budget $config_outputs
set_output_delay {*}$config_arrival -min 0              $config_outputs
