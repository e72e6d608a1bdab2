# ============================================================================
# taps.tcl    Well taps and row cuts around the macros
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# Taps stand 20 um apart in each row, alternating between neighbouring rows,
# which keeps every cell well inside the kit's 30 um tap distance. The rows
# are cut back by the macros' keep-out.
set tap_cell TAPCELL_ASAP7_75t_L
set keepout  2.0

tapcell \
  -distance       20 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $keepout \
  -halo_width_y   $keepout

global_connect
require_supplies

puts [format "utilization: %.1f%% of the core" [core_utilization]]
write_checkpoint $::env(OUTPUT)
