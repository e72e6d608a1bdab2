# ============================================================================
# eco_route.tcl    Incremental routing of the nets that the ECO changed
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS_DIR)

# ============================================================================
# Changed nets
# ============================================================================

# Every net whose pins differ from the start, and every new net, loses its
# wires and is routed again. Its first pin is taken off and put back inside
# the incremental session, so that the global router counts the net as
# changed even where its change was made by an earlier stage.
set start_nets [read_signatures $::env(ECO_START).nets]
set changed    [changed_nets $start_nets [net_signatures]]
if {![llength $changed]} {
  error "no net differs from the start database"
}

global_route -start_incremental

foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
}

global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt

# ============================================================================
# Fill and detailed route
# ============================================================================

# As in the route stage, decap cells and fillers go in ahead of the router.
set fill_cells {}
foreach size {x10 x6 x4 x2 x1} {
  lappend fill_cells DECAP${size}_ASAP7_75t_L DECAP${size}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_connect

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $reports/eco_route_drc.rpt

global_connect
require_supplies
require_legal_macros
check_placement

puts [format "eco: %d changed nets routed" [llength $changed]]
set channel [open $::env(OUTPUT).changed w]
puts $channel [join $changed \n]
close $channel

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
