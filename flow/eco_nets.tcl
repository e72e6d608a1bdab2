# ============================================================================
# eco_nets.tcl    Net and cell records shared by the ECO stages
# ============================================================================

# A net is rerouted when any of its pins was added, removed, resized or
# moved, so each signal net is reduced to its pins with their cells' masters
# and places.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                         [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc write_signatures {file signatures} {
  set channel [open $file w]
  dict for {name pins} $signatures {
    puts $channel [list $name $pins]
  }
  close $channel
}

proc read_signatures {file} {
  set signatures [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set signatures [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $signatures
}

# Nets whose pins differ from a record, and nets that are new
proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Standard cells and macros by name, with their masters, fill and taps aside
proc logic_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    dict set cells [$inst getName] [$master getName]
  }
  return $cells
}

proc write_cells {file cells} {
  set channel [open $file w]
  dict for {name master} $cells {
    puts $channel [list $name $master]
  }
  close $channel
}

proc read_cells {file} {
  set cells [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set cells [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $cells
}

# Every cell of the start is held in place while new cells are legalized
proc lock_start_cells {start_cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
