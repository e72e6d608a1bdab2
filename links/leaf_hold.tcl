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

# The leaves: each used spare flop's leaf in the start database and the
# leaf that its assignment names. The run on the start writes them for the
# run on the ECO.
if {[info exists ::env(LINKS_LEAVES)]} {
  set channel [open $::env(LINKS_LEAVES)]
  set leaves [split [string trim [read $channel]] "\n"]
  close $channel
} else {
  set leaves {}
  foreach entry $links_flops {
    lassign $entry name register data leaf
    set inst [$block findInst $name]
    lappend leaves [[[$inst findITerm CLK] getNet] getName] $leaf
  }
  set leaves [lsort -unique $leaves]
  set channel [open $::env(OUTPUT).leaves w]
  puts $channel [join $leaves "\n"]
  close $channel
}

# The worst slack into a flop's data and scan inputs, or "-" where neither
# is timed, as on an unused spare's tied data input
proc worst_into {inst delay corner} {
  set worst ""
  foreach pin {D SI} {
    set paths [find_timing_paths -to [get_pins [$inst getName]/$pin] -path_delay $delay -corner $corner]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

set channel [open $::env(OUTPUT).rpt w]
puts $channel "# leaf, flop, worst hold slack at fast and setup slack at slow into D and SI (ps)"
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
    set hold  [worst_into $inst min fast]
    set setup [worst_into $inst max slow]
    puts $channel [format "%-44s %-44s %8s %8s" $leaf [$inst getName] $hold $setup]
  }
}
close $channel
puts "links: endpoints of [llength $leaves] leaves reported in $::env(OUTPUT).rpt"
