# ============================================================================
# open.tcl    Libraries, checkpoint and constraints of a stage
# ============================================================================

# ============================================================================
# Libraries and design
# ============================================================================

# The slow corner alone, or slow and fast where the stage times hold
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach file $::env(LIB_FILES) {
    read_liberty -corner slow $file
  }
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
  }
} else {
  foreach file $::env(LIB_FILES) {
    read_liberty $file
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach file [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $file
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
}

set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# Queries by name fail while the constraints are read, so that a constraint
# that matches nothing stops the stage instead of leaving a warning.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {query args} {
  set found [::strict::$query {*}$args]
  if {![llength $found] && "-of_objects" ni $args && "-quiet" ni $args} {
    error "constraint matches nothing: $query $args"
  }
  return $found
}

namespace eval ::strict {}
foreach query $strict_queries {
  rename ::$query ::strict::$query
  interp alias {} ::$query {} strict_query $query
}
# Behind the tree, port budgets count from the mean arrival at the registers.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
set sdc_status [catch {read_sdc $::env(SDC_FILE)} sdc_error]
foreach query $strict_queries {
  interp alias {} ::$query {}
  rename ::strict::$query ::$query
}
if {$sdc_status} {
  error "$::env(SDC_FILE): $sdc_error"
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Wire parasitics and cell choice
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's table stops at M7. M8 and M9 get the extraction rules'
# resistance, without which the grid analysis refuses the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] checks.tcl]
