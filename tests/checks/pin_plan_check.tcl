# ============================================================================
# pin_plan_check.tcl    Signal pins of the abstract against the pin plan
# ============================================================================
#
# Usage: tclsh pin_plan_check.tcl LEF
#
# Reads the block's abstract and checks, for every group of the pin plan
# (flow/pin_plan.tcl, on the die of flow/outline.tcl):
#   - each planned port is a pin of one bar on the planned layer, with its
#     centre and size where the plan puts it, touching the planned edge;
#   - each bus runs in index order along its edge, from the south on the west
#     and east edges and from the west on the north edge, at the group's
#     pitch, over the group's span;
#   - no signal pin of the abstract is left out of the plan.
# It exits 1 on any fault, and on an abstract that it cannot read.

set root [file normalize [file join [file dirname [info script]] .. ..]]
# A derivative names its outline in OUTLINE and its plan in PIN_PLAN.
source [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : [file join $root flow outline.tcl]}]
source [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : [file join $root flow pin_plan.tcl]}]

lassign $argv lef_file
if {$lef_file eq "" || ![file readable $lef_file]} {
  puts "FAIL  no abstract to read: '$lef_file'"
  exit 1
}

set faults 0
proc verdict {ok item detail {lines {}}} {
  global faults
  puts [format "%-5s %-18s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  foreach line [lrange $lines 0 7] {
    puts "      $line"
  }
  if {[llength $lines] > 8} {
    puts "      and [expr {[llength $lines] - 8}] more"
  }
  if {!$ok} {
    incr faults
  }
}

# ============================================================================
# Abstract
# ============================================================================

# pin -> {use {layer x1 y1 x2 y2 ...}}, with the macro's size
set channel [open $lef_file]
set size {}
set pin ""
set layer ""
array set use {}
array set shapes {}
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
    set size [list $width $height]
  } elseif {$pin eq "" && [regexp {^PIN\s+(\S+)} $line -> pin]} {
    set use($pin) SIGNAL
    set shapes($pin) {}
  } elseif {$pin ne "" && [regexp "^END\\s+[string map {[ \\[ ] \\]} $pin]\$" $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^USE\s+(\w+)} $line -> kind]} {
    set use($pin) $kind
  } elseif {$pin ne "" && [regexp {^LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
    lappend shapes($pin) [list $layer $x1 $y1 $x2 $y2]
  }
}
close $channel

set signal_pins [lsort -dictionary [lmap name [array names use] {
  expr {$use($name) eq "SIGNAL" ? $name : [continue]}
}]]
if {![llength $size] || ![llength $signal_pins]} {
  puts "FAIL  $lef_file holds no macro size or no signal pins"
  exit 1
}
puts "abstract: $lef_file, [llength $signal_pins] signal pins, die [join $size { x }] um"

set tolerance 0.0005
proc near {a b} {
  global tolerance
  expr {abs($a - $b) <= $tolerance}
}

verdict [expr {[near [lindex $size 0] $die_width] && [near [lindex $size 1] $die_height]}] outline \
  "abstract [join $size { x }] um, frozen die $die_width x $die_height um"

# ============================================================================
# Each pin where the plan puts it
# ============================================================================

set planned {}
set place_faults {}
array set centre_of {}
foreach entry [pin_plan_pins] {
  lassign $entry group port edge layer x y width height
  lappend planned $port
  if {![info exists shapes($port)]} {
    lappend place_faults "$port: no pin in the abstract"
    continue
  }
  if {[llength $shapes($port)] != 1} {
    lappend place_faults "$port: [llength $shapes($port)] shapes, wanted one bar"
    continue
  }
  lassign [lindex $shapes($port) 0] found_layer x1 y1 x2 y2
  set found_x [expr {($x1 + $x2) / 2.0}]
  set found_y [expr {($y1 + $y2) / 2.0}]
  set centre_of($port) [list $found_x $found_y]
  set problems {}
  if {$found_layer ne $layer} {
    lappend problems "on $found_layer, planned $layer"
  }
  if {![near $found_x $x] || ![near $found_y $y]} {
    lappend problems [format "centre %.3f %.3f, planned %.3f %.3f" $found_x $found_y $x $y]
  }
  if {![near [expr {$x2 - $x1}] $width] || ![near [expr {$y2 - $y1}] $height]} {
    lappend problems [format "%.3f x %.3f um, planned %.3f x %.3f" [expr {$x2 - $x1}] [expr {$y2 - $y1}] $width $height]
  }
  set touches [switch $edge {
    west  { near $x1 0 }
    east  { near $x2 $die_width }
    north { near $y2 $die_height }
    south { near $y1 0 }
  }]
  if {!$touches} {
    lappend problems "off the $edge edge"
  }
  if {[llength $problems]} {
    lappend place_faults "$port ($group): [join $problems {; }]"
  }
}
verdict [expr {![llength $place_faults]}] "pin places" \
  "[llength $planned] planned pins on their layer, centre, size and edge" $place_faults

set unplanned [lmap name $signal_pins {expr {$name in $planned ? [continue] : $name}}]
verdict [expr {![llength $unplanned]}] "unplanned pins" \
  "[llength $unplanned] signal pins of the abstract outside the plan" $unplanned

# ============================================================================
# Buses in index order at the pitch, over the span
# ============================================================================

# Found positions along the edge, taken from the abstract alone: a bus must
# rise with its index by exactly the pitch from the first planned centre.
set order_faults {}
set buses 0
foreach row $pin_plan {
  lassign $row group edge layer first pitch ports
  set axis [expr {$edge in {west east} ? 1 : 0}]
  lassign [pin_plan_span $row] span_first span_last
  foreach entry $ports {
    if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus low high]} {
      continue
    }
    incr buses
    set bits [pin_plan_ports [list $entry]]
    set found {}
    foreach bit $bits {
      if {![info exists centre_of($bit)]} {
        lappend order_faults "$bus: $bit has no single bar to place"
        set found {}
        break
      }
      lappend found [lindex $centre_of($bit) $axis]
    }
    if {![llength $found]} {
      continue
    }
    set steps {}
    for {set i 1} {$i < [llength $found]} {incr i} {
      lappend steps [expr {[lindex $found $i] - [lindex $found [expr {$i - 1}]]}]
    }
    set backwards [llength [lmap step $steps {expr {$step <= 0 ? $step : [continue]}}]]
    set off_pitch [llength [lmap step $steps {expr {[near $step $pitch] ? [continue] : $step}}]]
    set low_end  [tcl::mathfunc::min {*}$found]
    set high_end [tcl::mathfunc::max {*}$found]
    if {$backwards} {
      lappend order_faults [format "%s: not in index order, %d of %d steps go backwards (bits from %s: %s ...)" \
        $bus $backwards [llength $steps] [lindex $bits 0] \
        [join [lmap value [lrange $found 0 5] {format %.3f $value}] { }]]
    } elseif {$off_pitch} {
      lappend order_faults [format "%s: %d of %d steps off the pitch of %.3f um" $bus $off_pitch [llength $steps] $pitch]
    }
    if {$low_end < $span_first - $tolerance || $high_end > $span_last + $tolerance} {
      lappend order_faults [format "%s: spans %.3f to %.3f um, outside the group's %.3f to %.3f" \
        $bus $low_end $high_end $span_first $span_last]
    }
  }
}
verdict [expr {![llength $order_faults]}] "bus order" \
  "$buses buses in index order at their group's pitch, within its span" $order_faults

# ============================================================================
# Spans
# ============================================================================

foreach row $pin_plan {
  lassign $row group edge layer first pitch ports
  lassign [pin_plan_span $row] span_first span_last
  puts [format "      %-9s %-5s %s  %8.3f to %8.3f um, pitch %.3f, %d pins" $group $edge $layer \
    $span_first $span_last $pitch [llength [pin_plan_ports $ports]]]
}

if {$faults} {
  puts "FAIL  the abstract's pins leave the pin plan in $faults checks"
  exit 1
}
puts "ok    every signal pin where the pin plan puts it"
