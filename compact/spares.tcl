# ============================================================================
# spares.tcl    Spare cell groups of the compact derivative
# ============================================================================

# About 1% of the logic cells are added as spare groups after global
# placement and before the chains are stitched, so that a later functional
# fix can be made in metal alone. A group holds two-input NAND and NOR gates,
# inverters, a buffer, an AOI21 and an OAI21 gate and one scan flop, with one
# tie cell that holds every gate input and the flop's data input low. Gate
# outputs stay open. The gates and the tie cell are dont_touch, so that no
# repair resizes, moves or removes them. The flop is an ordinary scan flop:
# its clock is the clock net of the nearest core flop, so that the tree
# builder clocks it from that flop's leaf, SE is scan_en, and the stitch
# stage puts it on a chain. It is left free, since the tree builder stops on
# a dont_touch register.
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow netlist.tcl]

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_share  0.01
set group_cells  {
  nand2_0 NAND2x1_ASAP7_75t_L {A B}
  nand2_1 NAND2x1_ASAP7_75t_L {A B}
  nor2_0  NOR2x1_ASAP7_75t_L  {A B}
  nor2_1  NOR2x1_ASAP7_75t_L  {A B}
  inv_0   INVx2_ASAP7_75t_L   {A}
  inv_1   INVx2_ASAP7_75t_L   {A}
  buf_0   BUFx2_ASAP7_75t_L   {A}
  aoi21_0 AOI21x1_ASAP7_75t_L {A1 A2 B}
  oai21_0 OAI21x1_ASAP7_75t_L {A1 A2 B}
  flop_0  SDFHx1_ASAP7_75t_L  {D}
}
set tie_master  TIELOx1_ASAP7_75t_L
set stripe      15.0

# ============================================================================
# Logic cells and their places
# ============================================================================

# The logic cells are the standard cells of the netlist, registers included,
# without taps. Each is taken at its placed centre.
set logic {}
set core_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list $inst $x $y]
  if {[regexp {^SDF} [$master getName]] && [clock_port [[$inst findITerm CLK] getNet]] eq "clk"} {
    lappend core_flops [list $inst $x $y]
  }
}
if {![llength $logic] || ![llength $core_flops]} {
  error "spares: no placed logic cells or core flops"
}

set per_group [expr {[llength $group_cells] / 3}]
set groups [expr {max(1, round($spare_share * [llength $logic] / $per_group))}]

# ============================================================================
# Group places, in proportion to the cell density
# ============================================================================

# The cells are walked in horizontal stripes of 15 um from south to north,
# alternately west to east and back. Group k stands at the cell in the middle
# of the k-th of equal shares of that walk, so that every group serves the
# same number of logic cells and dense areas get more groups.
set core [$block getCoreArea]
set walk {}
foreach entry $logic {
  lassign $entry inst x y
  set band [expr {int(($y - [$core yMin]) / ($stripe * $dbu))}]
  lappend walk [list $inst [expr {$band % 2 ? -$x : $x}] $band $x $y]
}
set walk [lsort -integer -index 2 [lsort -integer -index 1 $walk]]

set anchors {}
for {set group 0} {$group < $groups} {incr group} {
  set index [expr {int(($group + 0.5) * [llength $walk] / $groups)}]
  lassign [lindex $walk $index] inst key band x y
  lappend anchors [list $x $y]
}

# ============================================================================
# Groups
# ============================================================================

# The row that holds a point, and a site-aligned x in it
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set origin [lindex [$row getOrigin] 1]
    if {$origin <= $y && $y < $origin + [[$row getSite] getHeight]} {
      return $row
    }
  }
  return ""
}

proc nearest_flop {x y} {
  global core_flops
  set best ""
  set best_distance Inf
  foreach entry $core_flops {
    lassign $entry inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report {}
set spare_count 0
set group 0
foreach anchor $anchors {
  lassign $anchor x y
  set row [row_at $y]
  if {$row eq ""} {
    error "spares: group $group at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um is in no row"
  }
  set row_y [lindex [$row getOrigin] 1]
  set site_width [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]

  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  foreach {kind master_name inputs} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    foreach pin $inputs {
      [$inst findITerm $pin] connect $tie_net
    }
    if {$kind eq "flop_0"} {
      set nearest [nearest_flop $x $y]
      [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
      [$inst findITerm SE] connect $scan_enable
    }
    lappend members $inst
    incr spare_count
  }

  # The group stands in one run along the row, centred on its anchor, and
  # the detailed placement below makes room for it.
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  set left [expr {$row_x + (($left - $row_x) / $site_width) * $site_width}]
  foreach inst $members {
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr left [[$inst getMaster] getWidth]
  }
  $tie_net setDoNotTouch 1
  incr group
}

global_connect
detailed_placement
check_placement

# ============================================================================
# Report
# ============================================================================

set channel [open $::env(REPORTS_DIR)/spares.rpt w]
puts $channel "# Spare cells: name, cell, place of the lower left corner in um, clock net of a flop"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock ""
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [[[$inst findITerm CLK] getNet] getName]
  }
  puts $channel [format "%-18s %-22s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
}
close $channel

puts [format "spares: %d groups of %d cells and a tie cell, %d spare cells for %d logic cells (%.2f%%)" \
  $groups $per_group $spare_count [llength $logic] [expr {100.0 * $spare_count / [llength $logic]}]]

require_supplies
require_legal_macros
puts [format "utilization: %.1f%% of the core with the spares" [core_utilization]]
write_checkpoint $::env(OUTPUT)
