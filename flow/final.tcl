# ============================================================================
# final.tcl    Antennas, fillers and the final database
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS_DIR)

# ============================================================================
# Antennas
# ============================================================================

# The kit's LEF states no antenna rule and the kit has no diode cell, so the
# check can only find faults under a changed LEF, and then stops the flow.
set antenna_faults [check_antennas -report_file $reports/final_antenna.rpt]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna violations"
}
puts "antennas: no violation"

# ============================================================================
# Fillers
# ============================================================================

# The route stage filled the rows with decap cells and fillers before
# detailed routing, since decap M1 shapes can break spacing to vias dropped
# onto neighbouring pins. Plain fillers close any gap left since.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Every site of every row must now hold a cell, or its n-well floats. The
# placement is legal, so the cells' area in rows equals the rows' area.
set row_area 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
  set row_height [$box getDY]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
}
set site_area [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) * $row_height}]
set empty_sites [expr {round(($row_area - $cell_area) / $site_area)}]
if {$empty_sites != 0} {
  error "$empty_sites row sites left empty after filling"
}
puts "fillers: every row site taken"

global_connect
require_supplies
require_legal_macros
check_placement

# ============================================================================
# Root clock gates
# ============================================================================

# Each root gate must stay near the clock root, where the placement stage
# put it, and its enable register beside it.
source [file join [file dirname [info script]] netlist.tcl]

set dbu [$block getDbUnitsPerMicron]
set gate_reach     15.0
set register_reach 8.0
lassign [clock_root] root_x root_y
set root_x [expr {double($root_x) / $dbu}]
set root_y [expr {double($root_y) / $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set faults {}
foreach gate [root_clock_gates] {
  set name [$gate getName]
  lassign [centre $gate] gate_x gate_y
  set distance [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]
  if {$distance > $gate_reach} {
    lappend faults [format "%s is %.1f um from the clock root" $name $distance]
  }
  foreach register [register_sources [[$gate findITerm ENA] getNet] 4] {
    lassign [centre $register] register_x register_y
    set distance [expr {abs($gate_x - $register_x) + abs($gate_y - $register_y)}]
    if {$distance > $register_reach} {
      lappend faults [format "the enable register of %s is %.1f um from it" $name $distance]
    }
  }
}
if {[llength $faults]} {
  error "root clock gates: [join $faults {; }]"
}
puts "clock gates: root gates within $gate_reach um of the root, enable registers within $register_reach um"

# ============================================================================
# Checkpoint
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches from the wires it reads.
write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v

# ============================================================================
# Reports on extracted parasitics
# ============================================================================

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef

foreach corner {slow fast} {
  set report $reports/final_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1 \
    > $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 1 \
    >> $report
}

set summary $reports/final_summary.rpt
report_worst_slack -max -digits 1 > $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_design_area >> $summary

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set channel [open $summary a]
puts $channel [format "logic cells: %d, SLVT: %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $channel
