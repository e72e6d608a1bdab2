# ============================================================================
# eco_repair.tcl    Setup and hold repair after the functional ECO
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

# The release 1.1 repair's margins, 5 ps, held at sign-off. The ECO's new
# scan links read up to 1.5 ps less in sign-off than here, so hold is
# repaired to 6.5 ps.
set setup_margin 5
set hold_margin  6.5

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

read_extracted eco_repair_before
set before [slack_summary]
file delete $reports/eco_repair_before.rpt
report_corners $reports/eco_repair_before.rpt

set needs_setup [expr {[dict get $before setup_slow] < $setup_margin}]
set needs_hold  [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]
sta::with_output_to_variable design_faults {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set needs_design [regexp {VIOLATED} $design_faults]

# ============================================================================
# Repair
# ============================================================================

# Cells of the start keep their masters and places, so the repair can only
# add buffers and size the ECO's own cells.
set start_cells [read_cells $::env(ECO_START).cells]
set nets_before [net_signatures]
set cells_before [logic_cells]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    set_dont_touch $inst
  }
}

if {$needs_design || $needs_setup || $needs_hold} {
  remove_fillers
  global_route -start_incremental

  # New nets are driven by the copied gates' own sizes, so slew and load
  # are mended before timing.
  repair_design

  if {$needs_setup} {
    repair_timing -setup -setup_margin $setup_margin
  }

  # The router's own hold options, from the tool settings, keep the repair
  # to the ends that miss the margin.
  set hold_options {}
  if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
    set hold_options $::env(HOLD_REPAIR_OPTIONS)
  }
  if {$needs_hold} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_options
  }

  set held [lock_start_cells $start_cells]
  detailed_placement
  release_cells $held

  set touched [changed_nets $nets_before [net_signatures]]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt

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
    -output_drc           $reports/eco_repair_drc.rpt

  global_connect
  require_supplies
  require_legal_macros
  check_placement
} else {
  set touched {}
}

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    unset_dont_touch $inst
  }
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
  read_extracted eco_repair_after
}
set after [slack_summary]
file delete $reports/eco_repair_after.rpt
report_corners $reports/eco_repair_after.rpt

set channel [open $reports/eco_repair.rpt w]
if {$needs_design || $needs_setup || $needs_hold} {
  puts $channel [format "eco: repaired to setup margin %d ps and hold margin %.1f ps" $setup_margin $hold_margin]
} else {
  puts $channel [format "eco: nothing to repair, every slack above setup margin %d ps and hold margin %.1f ps" \
    $setup_margin $hold_margin]
}
puts $channel [format "eco: %d cells added, %d resized, %d removed, %d nets rerouted" \
  $added $resized $removed [llength $touched]]
puts $channel [format "%-12s %10s %10s" slack before after]
foreach item {setup_slow hold_slow setup_fast hold_fast} {
  puts $channel [format "%-12s %10.1f %10.1f" $item [dict get $before $item] [dict get $after $item]]
}
close $channel

set channel [open $reports/eco_repair.rpt]
puts -nonewline [read $channel]
close $channel

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
