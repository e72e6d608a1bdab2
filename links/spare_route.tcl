# ============================================================================
# spare_route.tcl    Incremental routing of the change's nets
# ============================================================================

source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow eco_nets.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS_DIR)

# ============================================================================
# Changed nets
# ============================================================================

# Every net whose pins differ from the start, and every new net, loses its
# wires and is routed again. Its first pin is taken off and put back inside
# the incremental session, so that the global router counts it as changed.
# The cells, fill included, stay as they are, so no filler is placed.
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
  # Spares and tie nets are dont_touch, so a free pin is taken where there is
  # one, and the marks are lifted around the reconnection otherwise.
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set iterm [lindex $iterms 0]
  foreach candidate $iterms {
    if {![[$candidate getInst] isDoNotTouch]} {
      set iterm $candidate
      break
    }
  }
  set inst [$iterm getInst]
  set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
}

global_route -end_incremental -congestion_report_file $reports/links_route_congestion.rpt

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $reports/links_route_drc.rpt

global_connect
require_supplies
require_legal_macros
check_placement

puts [format "route: %d changed nets routed" [llength $changed]]
set channel [open $::env(OUTPUT).changed w]
puts $channel [join $changed \n]
close $channel

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
