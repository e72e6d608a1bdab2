# ============================================================================
# check_floorplan.tcl    Floorplan and scan targets of a placed design
# ============================================================================

source [file join [file dirname [info script]] netlist.tcl]

set flow_dir [file dirname [file normalize [info script]]]

# A derivative names its outline in OUTLINE and its channel in SRAM_CHANNEL.
source [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : [file join $flow_dir outline.tcl]}]

set target_aspect      1.4
set aspect_margin      0.02
set target_channel     [expr {[info exists ::env(SRAM_CHANNEL)] ? $::env(SRAM_CHANNEL) : 10.0}]
set channel_margin     1.0
set least_keepout      1.9
set edge_margin        0.5
set clock_reach        10.0
set chain_count        16

set faults 0
proc verdict {ok item detail} {
  global faults
  puts [format "%-5s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr faults
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}

# ============================================================================
# Utilization at the start of placement
# ============================================================================

read_def $::env(START_DEF)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / (double([$core getDX]) * [$core getDY])}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
  utilization [format "%.1f%% of the core before global placement" $utilization]

odb::dbChip_destroy [[ord::get_db] getChip]

# ============================================================================
# Outline
# ============================================================================

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set aspect [expr {double([$core getDX]) / [$core getDY]}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
  outline [format "core %.2f x %.2f um, %.3f:1" [microns [$core getDX]] [microns [$core getDY]] $aspect]

set frozen [expr {abs([microns [$die getDX]] - $die_width) < 0.0005
               && abs([microns [$die getDY]] - $die_height) < 0.0005
               && abs([microns [$core xMin]] - $core_margin) < 0.0005
               && abs([microns [$core yMin]] - $core_margin) < 0.0005
               && abs([microns [$die xMax]] - [microns [$core xMax]] - $core_margin) < 0.0005
               && abs([microns [$die yMax]] - [microns [$core yMax]] - $core_margin) < 0.0005}]
verdict $frozen "frozen outline" [format "die %.3f x %.3f um against %.3f x %.3f um" \
  [microns [$die getDX]] [microns [$die getDY]] $die_width $die_height]

# ============================================================================
# Macros
# ============================================================================

# Where the signal pins of a macro lie: the mean x of their shapes
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set middle [expr {$sum / $count}]
  expr {$middle - [$box xMin] < [$box xMax] - $middle ? "west" : "east"}
}

set bank_rams  {}
set claim_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128    { lappend bank_rams  $inst }
    fakeregfile_128x64 { lappend claim_rams $inst }
  }
}
verdict [expr {[llength $bank_rams] == 8 && [llength $claim_rams] == 2}] macros \
  "[llength $bank_rams] bin-store and [llength $claim_rams] claim SRAMs"

foreach inst $bank_rams {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {half\[([01])\].*sram\[([0-3])\]} $name -> half slot]} {
    verdict 0 "bin-store SRAM" "$name has no half and slot"
    continue
  }
  set bank($half,$slot) $inst
  set box [$inst getBBox]
  set expected [expr {$half == 0 ? {MY east} : {R0 west}}]
  set found [list [$inst getOrient] [pin_side $inst]]
  verdict [expr {$found eq $expected}] "half [expr {$half ? "B" : "A"}] slot $slot" \
    "orientation and pins [join $found { }], wanted [join $expected { }]"
  verdict [expr {abs([microns [$box yMin]] - $core_bottom) <= $edge_margin}] \
    "half [expr {$half ? "B" : "A"}] slot $slot south" \
    [format "%.2f um above the core edge" [expr {[microns [$box yMin]] - $core_bottom}]]
}

set previous_left -1
for {set slot 0} {$slot < 4} {incr slot} {
  if {![info exists bank(0,$slot)] || ![info exists bank(1,$slot)]} {
    verdict 0 "pair $slot" "incomplete"
    continue
  }
  set west [$bank(0,$slot) getBBox]
  set east [$bank(1,$slot) getBBox]
  set channel [microns [expr {[$east xMin] - [$west xMax]}]]
  verdict [expr {abs($channel - $target_channel) <= $channel_margin}] "pair $slot channel" \
    [format "%.2f um between the halves" $channel]
  verdict [expr {[$west xMin] > $previous_left}] "pair $slot order" \
    [format "west edge at %.2f um" [microns [$west xMin]]]
  set previous_left [$west xMin]
}

foreach inst $claim_rams {
  set box [$inst getBBox]
  set found [list [$inst getOrient] [pin_side $inst]]
  verdict [expr {$found eq {R0 west}
                 && abs([microns [$box xMax]] - $core_right) <= $edge_margin}] \
    "claim SRAM" "[$inst getName]: [join $found { }], east edge [format %.2f [microns [$box xMax]]] um"
}

# ============================================================================
# Keep-outs
# ============================================================================

set keepout_faults {}
set blocked {}
foreach inst [concat $bank_rams $claim_rams] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepout_faults "[$inst getName] has no halo"
    continue
  }
  set least [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
  if {$least < $least_keepout} {
    lappend keepout_faults "[$inst getName] halo $least um"
  }
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] \
                        [$inst getName]]
}

proc overlaps {box area} {
  lassign $area left bottom right top
  expr {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]}
}

foreach row [$block getRows] {
  foreach area $blocked {
    if {[overlaps [$row getBBox] $area]} {
      lappend keepout_faults "row [$row getName] enters the keep-out of [lindex $area 4]"
    }
  }
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach area $blocked {
    lassign $area left bottom right top
    if {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
      incr covered
      break
    }
  }
}
if {$covered < [llength $blocked]} {
  lappend keepout_faults "[expr {[llength $blocked] - $covered}] keep-outs lack a placement blockage"
}

# Global placement may leave a cell's edge over a keep-out, which legalizing
# clears, so only cell centres are held to it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $blocked {
    lassign $area left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      lappend keepout_faults "[$inst getName] lies in the keep-out of [lindex $area 4]"
    }
  }
}
verdict [expr {![llength $keepout_faults]}] keep-outs \
  [expr {[llength $keepout_faults] ? [lrange $keepout_faults 0 2] : "halos, blockages and cut rows on every macro"}]

# ============================================================================
# Pins
# ============================================================================

set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set pin_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box  [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  switch -glob $name {
    seg_*   { set wanted west }
    link_*  { set wanted east }
    default { set wanted north }
  }
  if {$side ne $wanted} {
    lappend pin_faults "$name on the $side edge"
  }
  if {$name in {clk cfg_clk}
      && abs(([$box xMin] + [$box xMax]) / 2.0 - $die_middle) > $clock_reach * [$block getDbUnitsPerMicron]} {
    lappend pin_faults "$name is off the middle of the north edge"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        lappend pin_faults "$name on $layer"
      }
    }
  }
}
verdict [expr {![llength $pin_faults]}] "pin sides" \
  [expr {[llength $pin_faults] ? [lrange $pin_faults 0 3] : "segments west, links east, the rest north"}]

# ============================================================================
# Layers
# ============================================================================

set settings {}
foreach file [glob $flow_dir/*.tcl] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> options]} {
      lappend settings [string trim $options]
    }
  }
  close $channel
}
set layer_faults {}
foreach options $settings {
  foreach {option range} $options {
    if {$option eq "-signal" && $range ne "M2-M7"} {
      lappend layer_faults "signals on $range"
    }
    if {$option eq "-clock" && ![regexp {^M[2-7]-M[2-7]$} $range]} {
      lappend layer_faults "clocks on $range"
    }
  }
}
verdict [expr {[llength $settings] && ![llength $layer_faults]}] "routing layers" \
  [expr {[llength $layer_faults] ? $layer_faults : "[llength $settings] settings, signals on M2 to M7"}]

set supply_faults {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_faults "$name missing"
    continue
  }
  set layers {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {$layer ni $layers} {
      lappend supply_faults "$name has no $layer wires"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M9"} {
    lappend supply_faults "$name pins on [lsort -unique $pin_layers]"
  }
}
verdict [expr {![llength $supply_faults]}] "power layers" \
  [expr {[llength $supply_faults] ? $supply_faults : "rails, straps and the M8 and M9 mesh, pins on M9"}]

# ============================================================================
# Scan chains
# ============================================================================

# The next scan element behind a net: a scan input, a lockup latch or a scan
# output, reached through buffers, inverters and hold buffers
proc next_element {net} {
  set front [list $net]
  for {set level 0} {$level < 32 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          return [list flop $inst]
        }
        if {[string match DLL* $master] && $pin eq "D"} {
          return [list latch $inst]
        }
        if {[is_logic $inst] && [llength [$inst getITerms]] <= 4} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return {}
}

# A flop that captures data of the other clock
proc captures_other {flop} {
  set domain [clock_port [[$flop findITerm CLK] getNet]]
  foreach source [register_sources [[$flop findITerm D] getNet] 8] {
    if {[clock_port [[$source findITerm CLK] getNet]] ne $domain} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set latch ""
  set end ""
  while {1} {
    set element [next_element $net]
    if {![llength $element]} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
    lassign $element kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "latch"} {
      set latch $object
      set net [[$object findITerm Q] getNet]
      continue
    }
    set domain [clock_port [[$object findITerm CLK] getNet]]
    if {$last eq ""} {
      if {$domain ne "clk"} {
        lappend chain_faults "chain $chain starts on $domain"
      }
    } else {
      set last_domain [clock_port [[$last findITerm CLK] getNet]]
      if {$last_domain ne $domain} {
        if {$latch eq "" || [clock_port [[$latch findITerm CLK] getNet]] ne $last_domain} {
          lappend chain_faults "chain $chain changes from $last_domain to $domain without a lockup latch"
        }
        if {[captures_other $last]} {
          lappend chain_faults "[$last getName] captures another clock's data and feeds a lockup latch"
        }
      }
    }
    set latch ""
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend chain_faults "chain $chain loops"
      break
    }
  }
  lappend lengths $length
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends on $end"
  }
  if {$last ne ""} {
    set last_domain [clock_port [[$last findITerm CLK] getNet]]
    if {$last_domain ne "clk"} {
      lappend chain_faults "chain $chain ends on $last_domain"
    }
    if {[captures_other $last]} {
      lappend chain_faults "chain $chain ends on [$last getName], which captures another clock's data"
    }
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict [expr {[llength $lengths] == $chain_count && $longest - $shortest <= 1
               && [tcl::mathop::+ {*}$lengths] == $scan_flops && ![llength $chain_faults]}] "scan chains" \
  [expr {[llength $chain_faults] ? [lrange $chain_faults 0 2]
         : "$chain_count chains of $shortest to $longest flops, all $scan_flops scan flops"}]

# ============================================================================
# Verdict
# ============================================================================

if {$faults} {
  error "$faults floorplan or scan targets missed"
}
puts "floorplan and scan targets met"
