# ============================================================================
# eco_patch.tcl    Functional patch applied to the routed database
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::env(ECO_PLAN)] || ![file exists $::env(ECO_PLAN)]} {
  error "ECO_PLAN must name the plan written by eco_cones.py"
}
source $::env(ECO_PLAN)

proc require_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "the plan names net '$name', which the database lacks"
  }
  return $net
}

proc require_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the plan names cell '$name', which the database lacks"
  }
  return $inst
}

proc require_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

set cells_before [llength [$block getInsts]]
set nets_before  [llength [$block getNets]]

# ============================================================================
# Nets and cut drivers
# ============================================================================

foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}

# A net that is driven anew loses its old driver before the new one is joined.
foreach entry $eco_cut_outputs {
  lassign $entry name pin
  [require_iterm [require_inst $name] $pin] disconnect
}

# ============================================================================
# Cells and flops
# ============================================================================

set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    [require_iterm $inst $pin] connect [require_net $net_name]
  }
  lappend added $inst
}

set flop_master [$db findMaster $eco_flop_master]
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name source_kind source_name inverted pins
  if {$inverted} {
    error "$name is clocked through an inverter, which the patch does not build"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "flop $name exists already"
  }
  set inst [odb::dbInst_create $block $flop_master $name]
  foreach {pin net_name} $pins {
    [require_iterm $inst $pin] connect [require_net $net_name]
  }
  lappend added $inst
  lappend new_flops [list $inst $source_name]
}

# ============================================================================
# Moved pins
# ============================================================================

foreach entry $eco_connections {
  lassign $entry name pin from to
  set iterm [require_iterm [require_inst $name] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [[require_net $from] getName]} {
    error "$name/$pin is not on $from, as the plan expects"
  }
  $iterm disconnect
  $iterm connect [require_net $to]
}

# ============================================================================
# Dead cells
# ============================================================================

set removed_masters {}
set emptied {}
foreach name $eco_removed_cells {
  set inst [require_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend emptied $net
  }
  dict incr removed_masters [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
}

# Every removed cell must have been dead, so none of its output nets may
# still have a load.
set nets_removed 0
foreach net [lsort -unique $emptied] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  set ports [llength [$net getBTerms]]
  if {$drivers == 0 && ($loads > 0 || $ports > 0)} {
    error "[$net getName] has loads left but no driver after the dead cells went"
  }
  if {$drivers + $loads + $ports == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell goes to the centre of the placed cells on its small nets,
# snapped to a row and a site. Cells that meet only other new cells follow
# in later passes. The next stage legalizes them.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$block getCoreArea]
set small_net 16

proc neighbours {inst small} {
  global unplaced
  set points {}
  set fallback {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [dict exists $unplaced $cell]} {
        continue
      }
      lassign [$cell getLocation] x y
      lappend others [list $x $y]
    }
    if {[llength [$net getITerms]] <= $small} {
      lappend points {*}$others
    } else {
      lappend fallback {*}$others
    }
  }
  if {![llength $points]} {
    return $fallback
  }
  return $points
}

set unplaced {}
foreach inst $added {
  dict set unplaced $inst 1
}
set waiting $added
for {set pass 0} {$pass < 32 && [llength $waiting]} {incr pass} {
  set later {}
  set placed_now {}
  foreach inst $waiting {
    set points [neighbours $inst $small_net]
    if {![llength $points]} {
      lappend later $inst
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend placed_now [list $inst [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  if {![llength $placed_now]} {
    break
  }
  foreach entry $placed_now {
    lassign $entry inst x y
    set best_row [lindex $rows 0]
    set best_distance Inf
    foreach row $rows {
      set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_row $row
      }
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set x [expr {[$core xMin] + int(($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setOrient [$best_row getOrient]
    $inst setLocation $x [lindex [$best_row getOrigin] 1]
    $inst setPlacementStatus PLACED
    dict unset unplaced $inst
  }
  set waiting $later
}
if {[llength $waiting]} {
  error "[llength $waiting] new cells meet no placed cell, such as [[lindex $waiting 0] getName]"
}

# ============================================================================
# Clocks and scan enables of the new flops
# ============================================================================

# The clock gate or port behind a clock net, with the count of inverters on
# the way
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return [list [$inst getName] $inversions]
    }
    if {![is_logic $inst]} {
      return {}
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    if {[regexp {INV} $master]} {
      incr inversions
    }
    set net [lindex $inputs 0]
  }
  return {}
}

set clocked {}
set leaf_sources {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  if {![dict exists $leaf_sources $clock]} {
    dict set leaf_sources $clock [clock_source $clock]
  }
  lassign [dict get $leaf_sources $clock] source inversions
  if {$source eq "" || $inversions % 2} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend clocked $source [list $inst $x $y]
}

set report {}
foreach entry $new_flops {
  lassign $entry flop source
  regsub -all {\\} $source {} plain
  set key [expr {[dict exists $clocked $source] ? $source : $plain}]
  if {![dict exists $clocked $key]} {
    error "no flop of the database is clocked from $source, for [$flop getName]"
  }
  lassign [$flop getLocation] x y
  set best ""
  set best_distance Inf
  foreach candidate [dict get $clocked $key] {
    lassign $candidate inst other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  set clock  [[$best findITerm CLK] getNet]
  set enable [[$best findITerm SE] getNet]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  lappend report [format "%-48s %-28s %-34s %6.1f um" [$flop getName] $source [$clock getName] \
    [expr {double($best_distance) / $dbu}]]
}

# ============================================================================
# Checks
# ============================================================================

# Every input of a new cell is driven, every touched net has one driver, and
# only the scan inputs of the new flops are left for stitching.
set faults {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {$pin ne "SI" && [$iterm isInputSignal]} {
        lappend faults "[$inst getName]/$pin is open"
      }
      continue
    }
    set drivers 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        incr drivers
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      lappend faults "[$net getName] has $drivers drivers"
    }
  }
}
foreach entry $eco_cut_outputs {
  lassign $entry name pin
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
    lappend faults "$name/$pin still drives a net"
  }
}
if {[llength $faults]} {
  error "patch faults: [join [lrange [lsort -unique $faults] 0 9] {; }]"
}

global_connect
require_supplies
require_legal_macros

# ============================================================================
# Report and checkpoint
# ============================================================================

set added_masters {}
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
set cells_after [llength [$block getInsts]]
set nets_after  [llength [$block getNets]]

set channel [open $::env(REPORTS_DIR)/eco_patch.rpt w]
puts $channel [format "%-24s %6s %8s" master added removed]
foreach master [lsort -unique [concat [dict keys $added_masters] [dict keys $removed_masters]]] {
  puts $channel [format "%-24s %6d %8d" $master \
    [expr {[dict exists $added_masters $master] ? [dict get $added_masters $master] : 0}] \
    [expr {[dict exists $removed_masters $master] ? [dict get $removed_masters $master] : 0}]]
}
puts $channel ""
puts $channel [format "%-48s %-28s %-34s %9s" flop "clock source" "clock net" distance]
puts $channel [join $report \n]
close $channel

puts [format "eco: %d cells added (%d flops), %d removed, %d moved pins, %d nets driven anew" \
  [llength $added] [llength $new_flops] [llength $eco_removed_cells] [llength $eco_connections] \
  [llength $eco_cut_outputs]]
puts [format "eco: %d nets created, %d removed; %d cells and %d nets before, %d and %d after" \
  [llength $eco_nets] $nets_removed $cells_before $nets_before $cells_after $nets_after]

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
