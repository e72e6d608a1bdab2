# ============================================================================
# gplace.tcl    Global placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7

# Cells fill about 40% of the rows left beside the SRAMs. A target density of
# 0.6 keeps each lane's logic together above its SRAM pair while leaving room
# for the repair buffers.
set density 0.60

# Timing-driven placement also sizes cells. SLVT is held back for the timing
# repair of the placement stage.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

global_placement -timing_driven -routability_driven -density $density

# The chains are stitched by these places, and the early sign-off and the
# floorplan check read them, so the cells are made legal here already.
detailed_placement
check_placement

global_connect
require_legal_macros
require_supplies

write_checkpoint $::env(OUTPUT)
