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
# Legalization
# ============================================================================

# Fill is put back before routing. Every start cell is locked, so only the
# new cells move into free sites.
remove_fillers
set held [lock_start_cells $start_cells]
detailed_placement
release_cells $held
check_placement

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
