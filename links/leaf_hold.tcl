# ============================================================================
# leaf_hold.tcl    Slack of the endpoints on moved clock leaves
# ============================================================================

# For every clock leaf that a spare flop leaves or joins, the worst hold
# slack at the fast corner and setup slack at the slow corner of each flop
# on that leaf, from the layout's extracted parasitics. Run on the start
# and on the routed ECO, the two reports give the before-and-after table.
source [file join [file dirname [info script]] .. flow open.tcl]
source $::env(LINKS_ASSIGNMENT)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(OUTPUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUTPUT).spef
}

# The leaves: each used spare flop's leaf in this database and the leaf
# that its assignment names
set leaves {}
foreach entry $links_flops {
  lassign $entry name register data leaf
  set inst [$block findInst $name]
  lappend leaves [[[$inst findITerm CLK] getNet] getName] $leaf
}
set leaves [lsort -unique $leaves]

set channel [open $::env(OUTPUT).rpt w]
puts $channel "# leaf, flop, hold slack at fast, setup slack at slow (ps)"
foreach leaf $leaves {
  set net [$block findNet $leaf]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == D"]
    set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    puts $channel [format "%-44s %-44s %8.1f %8.1f" $leaf [$inst getName] $hold $setup]
  }
}
close $channel
puts "links: endpoints of [llength $leaves] leaves reported in $::env(OUTPUT).rpt"
