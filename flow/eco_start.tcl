# ============================================================================
# eco_start.tcl    Records of the routed release 1.1 database
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

# The later stages compare their nets and cells with these records, so that
# only what the ECO touched is placed and routed again.
set start_nets  [net_signatures]
set start_cells [logic_cells]
write_signatures $::env(OUTPUT).nets  $start_nets
write_cells      $::env(OUTPUT).cells $start_cells

puts [format "eco: start database with %d cells and %d signal nets" [dict size $start_cells] [dict size $start_nets]]
