# ============================================================================
# utilization.tcl    Core utilization from placement to the final layout
# ============================================================================

set target [expr {[info exists ::env(UTIL_TARGET)] ? $::env(UTIL_TARGET) : 54.0}]
set margin [expr {[info exists ::env(UTIL_MARGIN)] ? $::env(UTIL_MARGIN) : 2.0}]

# Every line of the result also goes to the report file.
set report [open $::env(REPORT) w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}

read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}

# ============================================================================
# Each stage
# ============================================================================

# Cells and taps count, fillers and decaps (class CORE SPACER) do not, so the
# final layout is measured as placed.
say [format "%-10s %10s %10s %10s %8s" stage "cells um2" "macros um2" "core um2" utilization]
set first ""
foreach def $::env(UTIL_DEFS) {
  read_def $def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  say [format "%-10s %10.0f %10.0f %10.0f %7.1f%%" [file rootname [file tail $def]] $cells $macros $core_area \
    $utilization]
  if {$first eq ""} {
    set first [list [file rootname [file tail $def]] $utilization]
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
}
say ""

lassign $first stage utilization
if {abs($utilization - $target) > $margin} {
  say [format "FAIL  utilization %.1f%% at %s, target %.1f%% within %.1f" $utilization $stage $target $margin]
  close $report
  exit 1
}
say [format "ok    utilization %.1f%% at %s, target %.1f%% within %.1f" $utilization $stage $target $margin]
close $report
