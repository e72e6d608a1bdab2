# ============================================================================
# views.tcl    Hand-off views of the final block
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# ============================================================================
# Abstract, parasitics and constraints
# ============================================================================

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/$design.spef

  write_sdc -no_timestamp $views/$design.sdc
  exit
}

# ============================================================================
# Timing model of one corner
# ============================================================================

# One corner's libraries are loaded alone, because with several loaded the
# fast model takes the slow clock-to-output. The constraints carry no
# driving cell, which would otherwise be counted into every arc.
read_spef $views/$design.spef
write_timing_model -library_name ${design}_$::env(VIEW) $views/${design}_$::env(VIEW).lib
