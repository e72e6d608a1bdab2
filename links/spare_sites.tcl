# ============================================================================
# spare_sites.tcl    Spares, clock leaves and pins of the change
# ============================================================================

# Writes, for the assignment, the places of the unused spares, each clock
# leaf with the root that drives it, and the pins of the nets that the mapped
# change joins (one name a line in LINKS_NETS). Places are pin centres in um.
source [file join [file dirname [info script]] .. flow open.tcl]

set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(LINKS_NETS)]
set nets [split [string trim [read $channel]] "\n"]
close $channel

proc place_of {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set out [open $::env(LINKS_SITES) w]
puts $out "{"

# ============================================================================
# Spares
# ============================================================================

puts $out "\"spares\": \["
set first 1
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> group kind] || $kind eq "tie"} {
    continue
  }
  set tie_net [$block findNet spare_${group}_low]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match {S[EI]} [[$iterm getMTerm] getName]]
        && ![string equal [[$iterm getMTerm] getName] CLK]} {
      if {[$iterm getNet] eq "NULL" || [$iterm getNet] ne $tie_net} {
        set tied 0
      }
    }
  }
  lassign [place_of [lindex [$inst getITerms] 0]] x y
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock ""
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [[[$inst findITerm CLK] getNet] getName]
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [[$iterm getNet] getName]
    }
  }
  if {!$first} { puts $out "," }
  set first 0
  puts -nonewline $out "  {\"name\": [quote $name], \"master\": [quote [[$inst getMaster] getName]],\
    \"x\": $x, \"y\": $y, \"tied\": $tied, \"clock\": [quote $clock], \"output\": [quote $output]}"
}
puts $out "\n\],"

# ============================================================================
# Clock leaves
# ============================================================================

# A leaf is a net with a flop's clock pin among its sinks. Its root is
# the clock gate or the clock port found by walking back through the tree's
# buffers and inverters.
proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

puts $out "\"leaves\": \["
set first 1
foreach net [$block getNets] {
  set sinks 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
      lassign [place_of $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {!$sinks} {
    continue
  }
  set driver_x ""
  set driver_y ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [place_of $iterm] driver_x driver_y
    }
  }
  if {$driver_x eq ""} {
    set driver_x [expr {$sum_x / $sinks}]
    set driver_y [expr {$sum_y / $sinks}]
  }
  if {!$first} { puts $out "," }
  set first 0
  puts -nonewline $out "  {\"net\": [quote [$net getName]], \"root\": [quote [clock_root $net]], \"sinks\": $sinks,\
    \"x\": [expr {$sum_x / $sinks}], \"y\": [expr {$sum_y / $sinks}], \"driver_x\": $driver_x, \"driver_y\": $driver_y}"
}
puts $out "\n\],"

# ============================================================================
# Pins of the change's nets
# ============================================================================

puts $out "\"pins\": \{"
set first 1
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set entries {}
  foreach iterm [$net getITerms] {
    lassign [place_of $iterm] x y
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    lappend entries "{\"inst\": [quote [[$iterm getInst] getName]], \"pin\": [quote [[$iterm getMTerm] getName]],\
      \"direction\": \"$direction\", \"x\": $x, \"y\": $y}"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "output" : "input"}]
    lappend entries "{\"inst\": \"\", \"pin\": [quote [$bterm getName]], \"direction\": \"$direction\",\
      \"x\": $x, \"y\": $y}"
  }
  if {!$first} { puts $out "," }
  set first 0
  puts -nonewline $out "  [quote $name]: \[[join $entries {, }]\]"
}
puts $out "\n\}"
puts $out "}"
close $out
puts "sites: written to $::env(LINKS_SITES)"
