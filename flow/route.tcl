# ============================================================================
# route.tcl    Global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Global route and repair
# ============================================================================

# A quarter of each layer is kept back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ============================================================================
# Fill
# ============================================================================

# Decap cells fill the rows ahead of detailed routing, so that the router
# sees their M1 shapes, and plain fillers close the gaps under four sites.
# Both flavours are offered, since a gap takes the implant of the cells
# beside it.
set fill_cells {}
foreach size {x10 x6 x4 x2 x1} {
  lappend fill_cells DECAP${size}_ASAP7_75t_L DECAP${size}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_connect

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $::env(REPORTS_DIR)/route_drc.rpt

global_connect
require_supplies
require_legal_macros
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1 \
  > $reports/route_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 1 \
  >> $reports/route_endpoints.rpt
report_worst_slack -max -digits 1 > $reports/route_summary.rpt
report_worst_slack -min -digits 1 >> $reports/route_summary.rpt
report_tns -digits 1 >> $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
