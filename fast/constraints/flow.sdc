# ============================================================================
# flow.sdc    Functional constraints for layout, scan enable free
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# Layout times scan_en as a core input instead of a constant. Repair then
# builds its buffer tree and pads the shift paths for hold, which sign-off
# checks in shift mode with scan_en held at 1.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_arrival -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0            [get_ports scan_en]
