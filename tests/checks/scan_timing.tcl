# ============================================================================
# scan_timing.tcl    Shift timing where the scan chains change clock
# ============================================================================

source [file join [file dirname [info script]] .. .. flow open.tcl]

read_spef $::env(SPEF)

set corner $::env(CORNER)
set skew   $::env(SCAN_SKEW_PS)
set faults 0

# Every line of the result also goes to the report file.
set report [open $::env(REPORT) w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}

proc verdict {ok item detail} {
  global faults
  if {!$ok} {
    say [format "%-5s %-22s %s" FAIL $item $detail]
    incr faults
  }
}

proc name {object} {
  string map {\\ ""} [get_full_name $object]
}

# The instance of a path's pin, or the port
proc owner {pin} {
  set instance [get_property $pin instance]
  expr {$instance eq "" ? [name $pin] : [name $instance]}
}

# The worst path of a query, or an empty string where none is timed
proc worst_path {args} {
  lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0
}

proc slack_of {path} {
  expr {$path eq "" ? "-" : [format "%.1f" [get_property $path slack]]}
}

say "shift timing at $corner, parasitics from [file tail $::env(SPEF)]"
say ""

# ============================================================================
# Clock trees
# ============================================================================

# Late arrivals of the rising edge at the flops of each clock. The difference
# of the two trees is the skew that a chain meets where it changes clock.
say [format "%-8s %6s %8s %8s %8s" clock flops "min ps" "mean ps" "max ps"]
foreach clock {clk cfg_clk} {
  set arrivals {}
  set untimed {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend untimed [name $pin]
    } else {
      lappend arrivals $arrival
    }
  }
  verdict [expr {[llength $arrivals] > 0}] "$clock tree" "no flop of $clock has a clock arrival"
  verdict [expr {![llength $untimed]}] "$clock tree" "[llength $untimed] flops without arrival, first [lindex $untimed 0]"
  if {![llength $arrivals]} {
    set low($clock) 0.0
    set high($clock) 0.0
    continue
  }
  set low($clock)  [tcl::mathfunc::min {*}$arrivals]
  set high($clock) [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  say [format "%-8s %6d %8.1f %8.1f %8.1f" $clock [llength $arrivals] $low($clock) $mean $high($clock)]
}
set difference [expr {max($high(clk) - $low(cfg_clk), $high(cfg_clk) - $low(clk))}]
say [format "tree difference %.1f ps, simulated skew %d ps" $difference $skew]
verdict [expr {$difference < $skew}] "tree difference" \
  [format "%.1f ps is not below the simulated skew of %d ps" $difference $skew]
say ""

# ============================================================================
# Lockup latches
# ============================================================================

# The path into each latch stays in its clock and needs only a positive
# slack. The path out of it changes clock, and must have at least the
# simulated skew in hand at setup and at hold, so that the chain also shifts
# with either clock that much ahead at the pins.
set latches [lsort -dictionary [lmap cell [get_cells -quiet scan_lockup_*] {name $cell}]]
verdict [expr {[llength $latches] > 0}] "lockup latches" "none in the netlist"

say [format "%-18s %-18s %9s %9s %9s %9s  %s" latch change "D setup" "D hold" "Q setup" "Q hold" "next flop"]
foreach latch $latches {
  set into_setup [worst_path -to [get_pins $latch/D] -path_delay max]
  set into_hold  [worst_path -to [get_pins $latch/D] -path_delay min]
  set out_setup  [worst_path -through [get_pins $latch/Q] -path_delay max]
  set out_hold   [worst_path -through [get_pins $latch/Q] -path_delay min]

  set change "-"
  set next "-"
  if {$out_setup ne ""} {
    set from [get_name [get_property $out_setup startpoint_clock]]
    set to   [get_name [get_property $out_setup endpoint_clock]]
    set change "$from > $to"
    set next [owner [get_property $out_setup endpoint]]
    verdict [expr {$from ne $to}] $latch "ends at $next, in its own clock $from"
  }
  say [format "%-18s %-18s %9s %9s %9s %9s  %s" $latch $change [slack_of $into_setup] [slack_of $into_hold] \
    [slack_of $out_setup] [slack_of $out_hold] $next]

  foreach {path check limit} [list $into_setup "D setup" 0 $into_hold "D hold" 0 \
                                   $out_setup "Q setup" $skew $out_hold "Q hold" $skew] {
    if {$path eq ""} {
      verdict 0 $latch "no timed path for $check"
    } else {
      set slack [get_property $path slack]
      verdict [expr {$slack >= $limit}] $latch [format "%s slack %.1f ps, below %d ps" $check $slack $limit]
    }
  }
}
say ""

# ============================================================================
# Every other path between the clocks
# ============================================================================

# A path that starts at a lockup latch is counted above. A path into a scan
# input from the other clock is a chain that changes clock without a latch.
# The rest are functional crossings into D inputs, which shift bounds like
# func, and any other endpoint, which is listed on its own.
say [format "%-18s %-6s %-14s %6s %9s  %s" change check kind paths "worst ps" "worst path"]
foreach {from to} {clk cfg_clk cfg_clk clk} {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    array unset count
    array unset worst
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [owner [get_property $path startpoint]]
      if {$start in $latches} {
        continue
      }
      set endpoint [get_property $path endpoint]
      set pin [get_property $endpoint lib_pin_name]
      set cell [get_property [get_property $endpoint instance] ref_name]
      if {$pin eq "SI"} {
        set kind "scan, no latch"
      } elseif {$pin eq "D" && [string match SDF* $cell]} {
        set kind "functional"
      } else {
        set kind "other"
      }
      set slack [get_property $path slack]
      set label "$start > [name $endpoint]"
      verdict [expr {$kind ne "scan, no latch"}] "$from > $to" "$label changes clock without a lockup latch"
      verdict [expr {$slack >= 0}] "$from > $to" [format "%s %s slack %.1f ps" $label $check $slack]
      incr count($kind)
      if {![info exists worst($kind)] || $slack < [lindex $worst($kind) 0]} {
        set worst($kind) [list $slack $label]
      }
    }
    if {![array size count]} {
      say [format "%-18s %-6s %-14s %6d %9s" "$from > $to" $check none 0 -]
    }
    foreach kind [lsort [array names count]] {
      lassign $worst($kind) slack label
      say [format "%-18s %-6s %-14s %6d %9.1f  %s" "$from > $to" $check $kind $count($kind) $slack $label]
    }
  }
}
say ""

# ============================================================================
# Verdict
# ============================================================================

if {$faults} {
  say "FAIL  shift timing at $corner: $faults faults"
  close $report
  exit 1
}
say [format "ok    shift timing at %s: %d lockup latches with %d ps in hand, every path between the clocks met" \
  $corner [llength $latches] $skew]
close $report
