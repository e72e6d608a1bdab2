# ============================================================================
# checks.tcl    Stage checks and checkpoint writing
# ============================================================================

# Every data pin and output is timed and every register is clocked.
proc require_constrained {} {
  sta::with_output_to_variable found {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  if {[string trim $found] ne ""} {
    puts $found
    error "constraints leave paths untimed"
  }
  puts "constraints: every endpoint timed, every register clocked"
}

# Every supply pin of every instance is on a supply net of its kind.
proc require_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  puts "supplies: every supply pin connected"
}

# Macros are fixed, inside the core, on the manufacturing grid and apart.
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set first  [lindex $macros $i]
      set second [lindex $macros $j]
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] fixed inside the core and apart"
}

# Cells, taps and macros over the core, in percent
proc core_utilization {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  expr {100.0 * $used / (double([$core getDX]) * [$core getDY])}
}

proc write_checkpoint {name} {
  write_db  $name.odb
  write_def $name.def
}
