# ============================================================================
# eco.tcl    Timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

# The flow's extracted slack has come within 3 ps of sign-off's, so the
# repair works to a margin just above that.
set setup_margin 5
set hold_margin  5

# ============================================================================
# Extracted parasitics, each corner read on its own
# ============================================================================

proc read_extracted {name} {
  global rules reports
  extract_parasitics -ext_model_file $rules
  write_spef $reports/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/$name.spef
  }
}

proc slack_summary {} {
  set summary {}
  foreach corner {slow fast} {
    dict set summary setup_$corner [worst_slack -max -corner $corner]
    dict set summary hold_$corner  [worst_slack -min -corner $corner]
  }
  return $summary
}

proc report_corners {file} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1 \
      >> $file
    report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 1 \
      >> $file
  }
}

read_extracted eco_before

# With ECO_SDC_AGAIN set, the constraints are read again on the extracted
# parasitics, and these after them, so that the port budgets count from the
# register nearest the mean clock arrival as extracted, as in sign-off.
proc read_constraints_again {name} {
  global reports
  if {![info exists ::env(ECO_SDC_AGAIN)]} {
    return
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/$name.spef
  }
}

read_constraints_again eco_before
set before [slack_summary]
file delete $reports/eco_before.rpt
report_corners $reports/eco_before.rpt

set needs_setup [expr {[dict get $before setup_slow] < $setup_margin}]
set needs_hold  [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]

# ============================================================================
# Netlist and placement before repair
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

proc logic_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [$master getName]
  }
  return $cells
}

set nets_before  [net_signatures]
set cells_before [logic_cells]

# ============================================================================
# Repair
# ============================================================================

if {$needs_setup || $needs_hold} {
  remove_fillers
  global_route -start_incremental

  if {$needs_setup} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$needs_hold} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
  detailed_placement

  set nets_after [net_signatures]
  set touched {}
  dict for {name signature} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $signature} {
      lappend touched $name
    }
  }
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # Fillers go back before the router, as in the route stage.
  set fill_cells {}
  foreach size {x10 x6 x4 x2 x1} {
    lappend fill_cells DECAP${size}_ASAP7_75t_L DECAP${size}_ASAP7_75t_SL
  }
  lappend fill_cells FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
  filler_placement $fill_cells
  global_connect

  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $reports/eco_drc.rpt

  global_connect
  require_supplies
  require_legal_macros
  check_placement
} else {
  set touched {}
}

# ============================================================================
# Changes and slack after repair
# ============================================================================

set cells_after [logic_cells]
set added 0
set resized 0
set removed 0
dict for {name master} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne $master} {
    incr resized
  }
}
dict for {name master} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}

if {[llength $touched]} {
  read_extracted eco_after
  read_constraints_again eco_after
}
set after [slack_summary]
file delete $reports/eco_after.rpt
report_corners $reports/eco_after.rpt

set channel [open $reports/eco.rpt w]
if {$needs_setup || $needs_hold} {
  puts $channel [format "eco: repaired to setup margin %d ps and hold margin %d ps" $setup_margin $hold_margin]
} else {
  puts $channel [format "eco: nothing to repair, every slack above setup margin %d ps and hold margin %d ps" \
    $setup_margin $hold_margin]
}
puts $channel [format "eco: %d cells added, %d resized, %d removed, %d nets rerouted" \
  $added $resized $removed [llength $touched]]
puts $channel [format "%-12s %10s %10s" slack before after]
foreach item {setup_slow hold_slow setup_fast hold_fast} {
  puts $channel [format "%-12s %10.1f %10.1f" $item [dict get $before $item] [dict get $after $item]]
}
close $channel

set channel [open $reports/eco.rpt]
puts -nonewline [read $channel]
close $channel

# ============================================================================
# Checkpoint
# ============================================================================

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
