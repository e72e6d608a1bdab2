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

# A new flop takes the clock leaf of its gate or port whose flops lie
# nearest to it, now that its place is known. Each leaf takes a few new
# flops at most, so that no leaf net grows long.
set leaf_limit 3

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

# Each leaf net of start flops with the mean place of its flops
set leaf_sums [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  lassign [cell_centre $inst] x y
  if {[dict exists $leaf_sums $clock]} {
    lassign [dict get $leaf_sums $clock] sum_x sum_y count
  } else {
    lassign {0 0 0} sum_x sum_y count
  }
  dict set leaf_sums $clock [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
}
set leaves_by_source [dict create]
dict for {clock sums} $leaf_sums {
  lassign $sums sum_x sum_y count
  dict lappend leaves_by_source [leaf_source $clock] [list $clock [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A new flop is also drawn to the nearest clock leaf of its gate, with the
# weight of three times its other pins, so that its leaf net stays short.
set leaf_pull 3

proc nearest_leaf {source x y} {
  global leaves_by_source
  set best {}
  set best_distance Inf
  foreach leaf [dict get $leaves_by_source $source] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $leaf_x $leaf_y]
    }
  }
  return $best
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
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      set source [leaf_source [[$inst findITerm CLK] getNet]]
      if {[dict exists $leaves_by_source $source]} {
        lassign [nearest_leaf $source $x $y] leaf_x leaf_y
        set x [expr {($sum_x + $leaf_pull * $count * $leaf_x) / ((1 + $leaf_pull) * $count)}]
        set y [expr {($sum_y + $leaf_pull * $count * $leaf_y) / ((1 + $leaf_pull) * $count)}]
      }
    }
    dict set next [$inst getName] [list $x $y]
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

set releafed 0
set taken [dict create]
foreach inst $new_cells {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set source [leaf_source $clock]
  if {$source eq "" || ![dict exists $leaves_by_source $source]} {
    error "no start flop is clocked like [$inst getName] ([$clock getName])"
  }
  lassign [cell_centre $inst] x y
  set choices {}
  foreach leaf [dict get $leaves_by_source $source] {
    lassign $leaf net leaf_x leaf_y
    lappend choices [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net]
  }
  set best "NULL"
  foreach choice [lsort -real -index 0 $choices] {
    set net [lindex $choice 1]
    if {![dict exists $taken $net] || [dict get $taken $net] < $leaf_limit} {
      set best $net
      break
    }
  }
  if {$best eq "NULL"} {
    error "every clock leaf of $source already takes $leaf_limit new flops"
  }
  dict incr taken $best
  if {$best ne $clock} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $best
    incr releafed
  }
}
puts "eco: $releafed new flops moved to the nearest clock leaf of their gate or port, at most $leaf_limit a leaf"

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
