# ============================================================================
# views_fault.tcl    FF timing model written with both corners loaded
# ============================================================================

source [file join [file dirname [info script]] .. .. flow open.tcl]

read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
write_timing_model -corner fast -library_name $::env(DESIGN_NAME)_ff $::env(MODEL)
