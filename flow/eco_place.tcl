# ============================================================================
# eco_place.tcl    Legal places for the ECO's new cells
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

set start_cells [read_cells $::env(ECO_START).cells]

# ============================================================================
# New cells
# ============================================================================

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend new_cells $inst
  }
}
if {![llength $new_cells]} {
  error "the patched database holds no new cell"
}

# Each new cell goes to the mean place of the pins that share its nets,
# which puts it beside its unit. Nets of many pins (resets, enables, the
# scan enable) say little about a place and are left out. New cells pull on
# each other too, so the means are taken again a few times.
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 12
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set places [dict create]
foreach pass {1 2 3 4 5 6} {
  set next [dict create]
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > $fanout_limit} {
        continue
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $is_new $name]} {
          if {![dict exists $places $name]} {
            continue
          }
          lassign [dict get $places $name] x y
        } else {
          lassign [cell_centre $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      if {[dict exists $places [$inst getName]]} {
        dict set next [$inst getName] [dict get $places [$inst getName]]
      } else {
        dict set next [$inst getName] $centre
      }
      continue
    }
    dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set places $next
}

set targets [dict create]
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set targets [$inst getName] [list $x $y]
}

# ============================================================================
# Port buffers
# ============================================================================

# Every input port drives one buffer. A new cell that the patch hung on a
# port's net moves behind that buffer.
set moved_loads 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set buffered "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $start_cells [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set buffered [[$inst findITerm Y] getNet]
    }
  }
  if {$buffered eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $buffered
      incr moved_loads
    }
  }
}
puts "eco: $moved_loads loads of new cells moved from port nets behind the port buffers"

# ============================================================================
# Legalization
# ============================================================================

# Fill is put back before routing. Every start cell is locked, so only the
# new cells move into free sites.
remove_fillers
set held [lock_start_cells $start_cells]
detailed_placement
release_cells $held
check_placement

# ============================================================================
# Clock leaves
# ============================================================================

# A new flop takes the clock leaf of the nearest start flop that is clocked
# from the same gate or port, now that its place is known.
proc leaf_source {net} {
  global leaf_source_cache
  if {[info exists leaf_source_cache($net)]} {
    return $leaf_source_cache($net)
  }
  set source ""
  set current $net
  for {set depth 0} {$depth < 16 && $current ne "NULL"} {incr depth} {
    if {[llength [$current getBTerms]]} {
      set source [[lindex [$current getBTerms] 0] getName]
      break
    }
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set source [$inst getName]
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
        break
      }
    }
    set current $next
  }
  set leaf_source_cache($net) $source
  return $source
}

set flops_by_source [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  dict lappend flops_by_source [leaf_source $clock] $inst
}

set releafed 0
foreach inst $new_cells {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set source [leaf_source $clock]
  if {$source eq "" || ![dict exists $flops_by_source $source]} {
    error "no start flop is clocked like [$inst getName] ([$clock getName])"
  }
  lassign [cell_centre $inst] x y
  set best "NULL"
  set best_distance Inf
  foreach other [dict get $flops_by_source $source] {
    lassign [cell_centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $other
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  if {$leaf ne $clock} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
    incr releafed
  }
}
puts "eco: $releafed new flops moved to the clock leaf of their nearest start flop of the same source"

set moves {}
dict for {name target} $targets {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lappend moves [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double($dbu)}]
}
set moves [lsort -real $moves]
puts [format "eco: %d new cells placed, displacement from their nets' mean place median %.1f um, largest %.1f um" \
  [llength $new_cells] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
