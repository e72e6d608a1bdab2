# ============================================================================
# outline.tcl    Frozen die and core of the block
# ============================================================================

# The outline was frozen with the RTL (specification, section 12) and no
# longer follows the netlist, so an ECO or a new synthesis keeps every pin
# where the integrator planned around it.
set die_width   233.496
set die_height  167.670
set core_margin 1.080

# Starting utilization must stay within this band
set utilization_target 54.0
set utilization_margin 2.0
