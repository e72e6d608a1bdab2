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
# Detailed route
# ============================================================================

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $::env(REPORTS_DIR)/route_drc.rpt

filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
                  DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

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
