# ============================================================================
# shift.sdc    Scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The tester drives clk and cfg_clk from one source, in phase at the pins, so
# the two clocks are timed as one here. Each chain that changes domain is then
# checked through its lockup latch against both clock trees.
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
# Functional crossings
# ============================================================================

# With scan_en at 1 every scan flop takes its scan input, so a functional path
# from one clock into a D input of the other captures nothing here. The kit's
# scan flop still checks D without a scan enable condition, so these paths
# keep the bound and the missing hold check of func. The only other flops are
# the reset synchronizers, whose D inputs come from their own clock.
set core_data_inputs   [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set config_data_inputs [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "lib_pin_name == D"]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $config_data_inputs
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to $core_data_inputs

# No hold check on the same paths, since D is not selected in shift.
set_false_path -hold -from [get_clocks clk] -to $config_data_inputs
set_false_path -hold -from [get_clocks cfg_clk] -to $core_data_inputs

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
