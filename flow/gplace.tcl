# ============================================================================
# gplace.tcl    Global placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7

# Cells fill about 40% of the rows left beside the SRAMs. A target density of
# 0.6 keeps each lane's logic together above its SRAM pair while leaving room
# for the repair buffers. A derivative on another outline sets its own in
# PLACE_DENSITY.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]

# Timing-driven placement also sizes cells. SLVT is held back for the timing
# repair of the placement stage.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# ============================================================================
# Root clock gates
# ============================================================================

# The root gates stand in a row at the clock root, the centre of the lane
# band above the SRAMs, each with the register that computes its enable just
# west of it. Their clock arrives far earlier than the leaves', so the enable
# path must stay short. Left movable, repair and legalization drew the
# registers up to 9 um away, so both stay fixed from here on.
source [file join [file dirname [info script]] netlist.tcl]

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [clock_root] root_x root_y
foreach row [$block getRows] {
  set origin [lindex [$row getOrigin] 1]
  if {$origin <= $root_y && $root_y < $origin + [[$row getSite] getHeight]} {
    set root_row $row
  }
}
set row_y [lindex [$root_row getOrigin] 1]
set row_orient [$root_row getOrient]

proc on_site {x} {
  global core site_width
  expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}
}

# A pair that would stand on a well tap moves east past it. On the released
# outline no tap falls under the row of gates.
set row_taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    if {[$box yMin] == $row_y} {
      lappend row_taps [list [$box xMin] [$box xMax]]
    }
  }
}

proc clear_of_taps {x width} {
  global row_taps
  foreach tap $row_taps {
    lassign $tap tap_left tap_right
    if {$x < $tap_right && $tap_left < $x + $width} {
      return [clear_of_taps $tap_right $width]
    }
  }
  return $x
}

set root_gates [root_clock_gates]
set gate_pitch [expr {round(4.0 * $dbu)}]
set x [expr {$root_x - ([llength $root_gates] - 1) * $gate_pitch / 2}]
set pinned {}
foreach gate $root_gates {
  set registers [register_sources [[$gate findITerm ENA] getNet] 4]
  if {[llength $registers] != 1} {
    error "[$gate getName] has [llength $registers] enable registers, not one"
  }
  set register [lindex $registers 0]
  set pair_width [expr {[[$register getMaster] getWidth] + [[$gate getMaster] getWidth]}]
  set left [on_site [expr {$x - [[$register getMaster] getWidth]}]]
  incr x [expr {[clear_of_taps $left $pair_width] - $left}]
  $gate setOrient $row_orient
  $gate setLocation [on_site $x] $row_y
  $register setOrient $row_orient
  $register setLocation [on_site [expr {$x - [[$register getMaster] getWidth]}]] $row_y
  lappend pinned $gate $register
  incr x $gate_pitch
}
foreach inst $pinned {
  $inst setPlacementStatus FIRM
}

global_placement -timing_driven -routability_driven -density $density

puts [format "clock gates: %d root gates at (%.1f, %.1f) um" \
  [llength $root_gates] [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# The chains are stitched by these places, and the early sign-off and the
# floorplan check read them, so the cells are made legal here already.
detailed_placement
check_placement

global_connect
require_legal_macros
require_supplies

write_checkpoint $::env(OUTPUT)
