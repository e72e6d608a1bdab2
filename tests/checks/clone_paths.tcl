# ============================================================================
# clone_paths.tcl    Placed paths of cloned registers, merged or apart
# ============================================================================

source [file join [file dirname [info script]] .. .. flow open.tcl]

# Each line of the groups file names a row of the clone list and the
# instances of one group of copies, copy 0 first.
set channel [open $::env(CLONE_GROUPS)]
set groups {}
while {[gets $channel line] >= 0} {
  if {[llength $line] > 2} {
    lappend groups $line
  }
}
close $channel
if {![llength $groups]} {
  error "no groups of copies in $::env(CLONE_GROUPS)"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the placed database"
  }
  return $inst
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ============================================================================
# Merged copies
# ============================================================================

# Every reader of copies 1 to 3 moves onto copy 0. The scan inputs stay, so
# the chains and the shift paths are unchanged.
if {$::env(MERGE)} {
  set moved 0
  foreach group $groups {
    set target [[output_of [find [lindex $group 1]]] getNet]
    foreach name [lrange $group 2 end] {
      set output [output_of [find $name]]
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
    }
  }
  puts "clones: $moved reader pins moved onto copy 0"
}

estimate_parasitics -placement

# ============================================================================
# Worst path of each row
# ============================================================================

# Merged, the worst path through copy 0 of each row is written down. Apart,
# the same start group and endpoint are timed again, beside the worst path
# through any copy of the row.
proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]
}

set rows {}
foreach group $groups {
  dict lappend rows [lindex $group 0] [lrange $group 1 end]
}

if {$::env(MERGE)} {
  set channel [open $::env(CLONE_PATHS) w]
  dict for {row members} $rows {
    set pins [lmap group $members {pin_of [output_of [find [lindex $group 0]]]}]
    lassign [worst -through $pins] start end slack
    puts $channel [list $row $start $end $slack]
  }
  close $channel
  exit
}

set report [open $::env(REPORT) w]
set channel [open $::env(CLONE_PATHS)]
set merged [split [string trim [read $channel]] \n]
close $channel

# Registers go by their RTL names, without the kind of cell.
proc register {name} {
  regsub {\$_[A-Z0-9_]+$} $name {}
}

puts $report [format "%-38s %-38s %-52s %8s %9s" row start endpoint "apart ps" "merged ps"]
foreach line $merged {
  lassign $line row start end merged_slack
  set start_inst [lindex [split $start /] 0]
  set group {}
  foreach members [dict get $rows $row] {
    if {[string map {\\ ""} [lindex $members 0]] eq $start_inst} {
      set group $members
    }
  }
  if {![llength $group]} {
    error "$start is not copy 0 of a group of $row"
  }
  set cells [lmap name $group {get_cells $name}]
  set endpoint [expr {[string match */* $end] ? [get_pins $end] : [get_ports $end]}]
  lassign [worst -from $cells -to $endpoint] - - apart_slack
  puts $report [format "%-38s %-38s %-52s %8.1f %9.1f" $row [register $start_inst] $end $apart_slack $merged_slack]
}
puts $report ""
puts $report "Worst path through any copy, copies apart:"
dict for {row members} $rows {
  set pins {}
  foreach group $members {
    foreach name $group {
      lappend pins [pin_of [output_of [find $name]]]
    }
  }
  lassign [worst -through $pins] start end slack
  puts $report [format "%-38s %-38s %-52s %8.1f" $row [register [lindex [split $start /] 0]] $end $slack]
}
close $report
