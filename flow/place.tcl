# ============================================================================
# place.tcl    Port buffers, repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set start_utilization [core_utilization]
puts [format "utilization: %.1f%% of the core before repair" $start_utilization]

# ============================================================================
# Electrical repair in LVT
# ============================================================================

# SLVT is held back until timing repair, so that buffers and resized drivers
# stay LVT and only cells on failing paths change flavour.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_design

detailed_placement

# ============================================================================
# Setup repair at SS
# ============================================================================

unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# ============================================================================
# Checks
# ============================================================================

global_connect
require_supplies
require_legal_macros
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1 \
  > $reports/place_endpoints.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_wns -digits 1 >> $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt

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
set channel [open $reports/place_summary.rpt a]
puts $channel [format "utilization before repair: %.1f%%" $start_utilization]
puts $channel [format "utilization after placement: %.1f%%" [core_utilization]]
puts $channel [format "logic cells: %d, SLVT: %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $channel

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
