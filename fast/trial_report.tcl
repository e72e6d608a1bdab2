# ============================================================================
# trial_report.tcl    Placed timing, port paths and Vt budget at 833 ps
# ============================================================================

# Reads a placed stage with the functional constraints at SS, ideal clocks,
# and writes the figures of the trial gate: cells and SLVT by unit, worst
# slack by class, the port paths of each interface, and the cells on the
# cones near the worst slack by unit and lane stage against 25% of the
# cells.
source [file join [file dirname [info script]] .. flow open.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set distance  [expr {[info exists ::env(CONE_DISTANCE)] ? $::env(CONE_DISTANCE) : 42.0}]
set gate      [expr {[info exists ::env(TRIAL_GATE)] ? $::env(TRIAL_GATE) : -42.0}]
set report    [open $::env(REPORT) w]

proc say {line} {
  global report
  puts $report $line
  puts $line
}

# ============================================================================
# Units, stages and interfaces
# ============================================================================

# The unit of an instance, with the four lanes taken together
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[\d+\]\.u_lane\.} $name]} {
    return lanes
  }
  if {[string match spare_* $name]} {
    return spares
  }
  if {[string match scan_lockup_* $name]} {
    return "scan lockups"
  }
  if {[regexp {^[A-Za-z0-9_]+\$} $name]} {
    return "top and layout"
  }
  if {[regexp {^u_[a-z]+_gate[./]} $name]} {
    return "root clock gates"
  }
  if {[regexp {^([A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return "top and layout"
}

proc stage_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {_s(\d+)(\[|\$|_reg|/|$)} $name -> stage]} {
    return "s$stage"
  }
  return "-"
}

proc pin_name {object} {
  set name [get_full_name $object]
  return [string map {\\ {}} $name]
}

# Port interfaces, by the port's name
proc interface_of {port} {
  foreach {pattern interface} {
    seg_ready  "segment out"  seg_*   "segment in"
    link_ready "link in"      link_*  "link out"
    cfg_ack    "control out"  cfg_rdata* "control out" cfg_* "control in"
    scan_out*  "scan out"     scan_*  "scan in"
    rst_n      "reset"        cfg_rst_n "reset"
  } {
    if {[string match $pattern $port]} {
      return $interface
    }
  }
  return "other"
}

# ============================================================================
# Cells
# ============================================================================

# Taps, fill and decaps are not counted.
set cells 0
set slvt 0
set by_unit {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set unit [unit_of [$inst getName]]
  dict incr by_unit "$unit cells"
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    dict incr by_unit "$unit slvt"
  }
}
say [format "cells: %d placed standard cells, %d SLVT (%.1f%%), budget 25%% = %d" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {$cells / 4}]]
say ""
say [format "%-24s %9s %9s %7s" unit cells SLVT share]
foreach unit [lsort -unique [lmap key [dict keys $by_unit] {lrange $key 0 end-1}]] {
  set unit_cells [dict get $by_unit "$unit cells"]
  set unit_slvt [expr {[dict exists $by_unit "$unit slvt"] ? [dict get $by_unit "$unit slvt"] : 0}]
  say [format "%-24s %9d %9d %6.1f%%" $unit $unit_cells $unit_slvt [expr {100.0 * $unit_slvt / $unit_cells}]]
}

# ============================================================================
# Worst path by class
# ============================================================================

# Each endpoint's worst setup path, classed by where it starts and ends
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 1e30 -sort_by_slack]
set worst [get_property [lindex $paths 0] slack]

set classes {}
set near {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_name [pin_name $start]
  set end_name   [pin_name $end]
  set start_port [expr {[llength [get_ports -quiet $start_name]] > 0}]
  set end_port   [expr {[llength [get_ports -quiet $end_name]] > 0}]
  set end_cell   [expr {$end_port ? "" : [get_property [get_cells -of_objects [get_pins $end_name]] ref_name]}]
  if {$start_port && $end_port} {
    set class "port to port"
  } elseif {$start_port} {
    set class "input, [interface_of $start_name]"
  } elseif {$end_port} {
    set class "output, [interface_of $end_name]"
  } elseif {[string match ICG* $end_cell]} {
    set class "clock-gate enable"
  } elseif {[string match fake* $end_cell]} {
    set class "to SRAM, [unit_of $end_name]"
  } elseif {[string match fake* [get_property [get_cells -of_objects [get_pins $start_name]] ref_name]]} {
    set class "from SRAM, [unit_of $end_name]"
  } else {
    set class "register, [unit_of $end_name]"
  }
  if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
    dict set classes $class [list $slack $start_name $end_name]
  }
  dict incr counts $class
  if {$slack < $worst + $distance && !$end_port} {
    set key "[unit_of $end_name] [stage_of $end_name]"
    dict lappend near $key [get_pins $end_name]
  }
}

say ""
say [format "worst setup slack at SS, ideal clocks: %.1f ps (trial gate %.1f ps)" $worst $gate]
say ""
say [format "%-30s %9s %7s  %s" class "slack ps" paths "worst path"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] slack start end
  say [format "%-30s %9.1f %7d  %s -> %s" $class $slack [dict get $counts $class] $start $end]
}

# ============================================================================
# Port paths
# ============================================================================

say ""
say "port paths by interface, setup at SS (hold is read from the clock tree on)"
say [format "%-16s %9s  %s" interface "slack ps" "worst path"]
foreach class [lsort [dict keys $classes]] {
  if {[regexp {^(input|output), (.*)$} $class -> side interface]} {
    lassign [dict get $classes $class] slack start end
    say [format "%-16s %9.1f  %s -> %s" "$interface" $slack $start $end]
  }
}

# ============================================================================
# Vt budget
# ============================================================================

# The cells on the fan-in cones of every register endpoint within the
# distance of the worst slack, by the endpoint's unit and lane stage. A cell
# on several cones counts once in the total.
say ""
say [format "cones of the register endpoints within %.0f ps of the worst slack (below %.1f ps)" \
  $distance [expr {$worst + $distance}]]
say [format "%-28s %9s %9s" "unit and stage" endpoints cells]
set all {}
foreach key [lsort [dict keys $near]] {
  set pins [dict get $near $key]
  set cone {}
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set ref [get_property $cell ref_name]
    if {[regexp {^(ICG|fake)} $ref]} {
      continue
    }
    lappend cone [get_full_name $cell]
  }
  set cone [lsort -unique $cone]
  lappend all {*}$cone
  say [format "%-28s %9d %9d" $key [llength $pins] [llength $cone]]
}
set all [lsort -unique $all]
say [format "%-28s %9s %9d (%.1f%% of the cells, budget 25%%)" total "" [llength $all] \
  [expr {100.0 * [llength $all] / $cells}]]

close $report
if {$worst < $gate} {
  puts [format "FAIL  trial gate: worst slack %.1f ps below %.1f ps" $worst $gate]
  exit 1
}
puts [format "ok    trial gate: worst slack %.1f ps, gate %.1f ps" $worst $gate]
