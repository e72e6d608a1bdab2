# ============================================================================
# spare_repair.tcl    Hold and slew repair on spare buffers
# ============================================================================

# The repair may only rewire: an endpoint short of the hold margin gets
# unused spare buffers in front of its pin, and a net over its slew limit
# hands the spares that it drives to an unused spare buffer. The changed
# nets are then rerouted as in the route stage.
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow eco_nets.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORTS_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules
set dbu     [$block getDbUnitsPerMicron]

# The release's hold margin of 5 ps with the ECO level's allowance of
# 1.5 ps between this timing and sign-off's, and the delay that one spare
# buffer adds at the fast corner with a short wire
set hold_margin  6.5
set buffer_delay 9.0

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

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Unused spare buffers, each with its group's tie net
set free_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_buf_\d+$} [$inst getName] -> group]} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [$net getName] eq "spare_${group}_low"} {
      lappend free_buffers $inst
    }
  }
}

proc take_buffer {x y} {
  global free_buffers
  set best ""
  set best_distance Inf
  foreach inst $free_buffers {
    lassign [centre $inst] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "repair: no unused spare buffer left"
  }
  set free_buffers [lsearch -all -inline -not -exact $free_buffers $best]
  return [list $best $best_distance]
}

# The buffer leaves its tie net and drives the given pins from the net
# that they were on
set inserted 0
set uses {}
proc insert_buffer {buffer pins net_name} {
  global block inserted
  set source [$block findNet $net_name]
  set output [odb::dbNet_create $block links_repair_$inserted]
  incr inserted
  set tie [[$buffer findITerm A] getNet]
  $buffer setDoNotTouch 0
  $tie setDoNotTouch 0
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $tie setDoNotTouch 1
  $buffer setDoNotTouch 1
  foreach iterm $pins {
    set inst [$iterm getInst]
    set mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $mark
  }
  return $output
}

set input_nets [net_signatures]
read_extracted links_repair_before
set before [slack_summary]
puts "repair: before [join [lmap {key value} $before {format "%s %.1f" $key $value}] {, }] ps"

# ============================================================================
# Slew
# ============================================================================

# A net over its limit that drives spares of the change hands them to a
# buffer beside them.
sta::with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set slow_nets {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend slow_nets [[$iterm getNet] getName]
    }
  }
}
set slew_fixes 0
foreach net_name [lsort -unique $slow_nets] {
  set net [$block findNet $net_name]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match spare_* [$inst getName]]} {
      lappend loads $iterm
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $loads]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [take_buffer $x $y] buffer distance
  insert_buffer $buffer $loads $net_name
  lappend uses [list [$buffer getName] repair "slew of $net_name" -]
  puts [format "repair: slew of %s, %d spare loads behind %s (%.1f um)" $net_name [llength $loads] \
    [$buffer getName] $distance]
  incr slew_fixes
}

# ============================================================================
# Hold
# ============================================================================

# Each endpoint short of the margin at the fast corner gets enough spare
# buffers in a row in front of its pin, the nearest first.
set hold_fixes 0
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 200 -slack_max $hold_margin]
foreach path $paths {
  set slack [get_property $path slack]
  set pin [get_property $path endpoint]
  set pin_name [get_full_name $pin]
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin_base]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm $pin_base]
  set count [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
  lassign [centre $inst] x y
  set used {}
  for {set step 0} {$step < $count} {incr step} {
    lassign [take_buffer $x $y] buffer distance
    insert_buffer $buffer [list $iterm] [[$iterm getNet] getName]
    lappend uses [list [$buffer getName] repair "hold of $pin_name" -]
    lappend used [format "%s (%.1f um)" [$buffer getName] $distance]
  }
  puts [format "repair: hold of %s at %.1f ps, behind %s" $pin_name $slack [join $used ", "]]
  incr hold_fixes
}

# ============================================================================
# Reroute
# ============================================================================

set start_nets [read_signatures $::env(ECO_START).nets]
set changed    [changed_nets $start_nets [net_signatures]]
set rerouted   [changed_nets $input_nets [net_signatures]]

if {[llength $rerouted]} {
  global_route -start_incremental
  foreach name $rerouted {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set iterm [lindex $iterms 0]
    foreach candidate $iterms {
      if {![[$candidate getInst] isDoNotTouch]} {
        set iterm $candidate
        break
      }
    }
    set inst [$iterm getInst]
    set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch [lindex $marks 0]
    $net setDoNotTouch [lindex $marks 1]
  }
  global_route -end_incremental -congestion_report_file $reports/links_repair_congestion.rpt
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $reports/links_repair_drc.rpt
}

global_connect
require_supplies
require_legal_macros
check_placement

read_extracted links_repair_after
set after [slack_summary]
puts "repair: after [join [lmap {key value} $after {format "%s %.1f" $key $value}] {, }] ps"
puts [format "repair: %d slew and %d hold fixes, %d spare buffers used, %d nets rerouted, %d changed from the start" \
  $slew_fixes $hold_fixes $inserted [llength $rerouted] [llength $changed]]

set channel [open $::env(OUTPUT).uses w]
foreach use $uses {
  puts $channel $use
}
close $channel
set channel [open $::env(OUTPUT).changed w]
puts $channel [join $changed \n]
close $channel

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
