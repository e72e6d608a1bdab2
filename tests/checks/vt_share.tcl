# ============================================================================
# vt_share.tcl    Threshold-voltage mix of a netlist's cells
# ============================================================================

lassign $argv limit netlist
set lef_files [lrange $argv 2 end]

# ============================================================================
# Cell classes from the LEF
# ============================================================================

array set class {}
foreach file $lef_files {
  set channel [open $file]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s+CLASS\s+([A-Z ]+?)\s*;} $line -> kind]} {
      set class($macro) $kind
      set macro ""
    }
  }
  close $channel
}

# ============================================================================
# Instances of the netlist
# ============================================================================

set counts [dict create SLVT 0 LVT 0 RVT 0]
set physical 0
set macros 0
set unknown {}

set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} {
    continue
  }
  if {$cell eq "module" || ![info exists class($cell)]} {
    if {$cell ne "module"} {
      lappend unknown $cell
    }
    continue
  }
  switch -glob -- $class($cell) {
    BLOCK* {
      incr macros
    }
    "CORE SPACER" - "CORE WELLTAP" - "CORE ANTENNACELL" {
      incr physical
    }
    default {
      if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> suffix]} {
        lappend unknown $cell
        continue
      }
      dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
    }
  }
}
close $channel

# ============================================================================
# Report
# ============================================================================

set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
  puts "FAIL  cells of no known class or flavour: [lrange $unknown 0 9]"
  exit 1
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "FAIL  no standard cells in $netlist"
  exit 1
}

puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {SLVT LVT RVT} {
  set count [dict get $counts $flavour]
  puts [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-8s %8d" total $cells]
puts "not counted: $physical fill, decap and tap cells, $macros macros"

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$share > $limit} {
  puts [format "FAIL  SLVT share %.1f%% above %s%%" $share $limit]
  exit 1
}
puts [format "ok    SLVT share %.1f%%, at most %s%%" $share $limit]
