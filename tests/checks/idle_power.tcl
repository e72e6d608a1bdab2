# ============================================================================
# idle_power.tcl    Idle over workload standard-cell power at TT
# ============================================================================

source [file join [file dirname [info script]] .. .. flow open.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

set limit $::env(IDLE_LIMIT)
set scope power_window/bench/dut

set report [open $::env(REPORT) w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}

proc fail {text} {
  global report
  say "FAIL  $text"
  close $report
  exit 1
}

# ============================================================================
# Extracted parasitics
# ============================================================================

# Power sees the extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# ============================================================================
# Groups for the diagnosis
# ============================================================================

# Each cell goes to its unit (the first part of its name) and to a kind:
# clock tree, clock gate, flop on the tree, flop behind a gate or logic.
walk_clock_network {clk cfg_clk}
array set group_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set unit [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $unit {[k]} unit
  if {![string match *.* $name]} {
    set unit top
  }
  if {[info exists clock_cell($inst)]} {
    set kind [expr {$clock_cell($inst) eq "gate" ? "clock gates" : "clock tree"}]
    set unit ""
  } elseif {[is_register $inst]} {
    set gated [lindex [clock_of [$inst findITerm CLK]] 1]
    set kind [expr {$gated eq "1" ? "flops behind a gate" : "flops on the tree"}]
  } else {
    set kind logic
  }
  set group_of($name) [string trim "$unit $kind"]
}

# ============================================================================
# Power of each run
# ============================================================================

# Total of a group of the power report, in mW
proc group_power {text group} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
    fail "no $group line in the power report"
  }
  expr {1000.0 * $total}
}

set cells [get_cells *]
foreach run {workload idle} {
  read_saif -scope $scope $::env(ACTIVITY_DIR)/$run.saif

  sta::with_output_to_variable annotation {
    report_activity_annotation
  }
  if {![regexp {unannotated\s+([0-9]+)} $annotation -> open_pins]
      || ![regexp {saif\s+([0-9]+)} $annotation -> read_pins]} {
    fail "$run: no activity annotation read"
  }
  if {$open_pins > 0.05 * ($open_pins + $read_pins)} {
    fail "$run: $open_pins of [expr {$open_pins + $read_pins}] pins without activity"
  }

  sta::with_output_to_variable groups {
    report_power -digits 6
  }
  dict set power $run sequential    [group_power $groups Sequential]
  dict set power $run combinational [group_power $groups Combinational]
  dict set power $run clock         [group_power $groups Clock]
  dict set power $run macro         [group_power $groups Macro]
  dict set power $run cells [expr {[dict get $power $run sequential] + [dict get $power $run combinational]
                                   + [dict get $power $run clock]}]

  sta::with_output_to_variable text {
    report_power -instances $cells -digits 6
  }
  set totals [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)\s+(\S+)$} $line -> total name]
        && [string is double -strict $total]} {
      set name [string map {\\ ""} $name]
      if {[info exists group_of($name)]} {
        set group $group_of($name)
        set sum [expr {[dict exists $totals $group] ? [dict get $totals $group] : 0.0}]
        dict set totals $group [expr {$sum + 1000.0 * $total}]
      }
    }
  }
  dict set by_group $run $totals
}

# ============================================================================
# Ratio
# ============================================================================

say [format "%-10s %9s %9s %9s %9s %11s" run "cells mW" "seq mW" "logic mW" "clock mW" "macros mW"]
foreach run {workload idle} {
  say [format "%-10s %9.3f %9.3f %9.3f %9.3f %11.3f" $run [dict get $power $run cells] \
    [dict get $power $run sequential] [dict get $power $run combinational] [dict get $power $run clock] \
    [dict get $power $run macro]]
}
set ratio [expr {100.0 * [dict get $power idle cells] / [dict get $power workload cells]}]
say ""

if {$ratio <= $limit} {
  say [format "ok    idle ratio %.1f%% of the workload's standard-cell power, at most %s%%" $ratio $limit]
  close $report
  exit 0
}

# ============================================================================
# Diagnosis
# ============================================================================

set idle [dict get $by_group idle]
set workload [dict get $by_group workload]
say "Idle power by group, highest first:"
say [format "%-40s %9s %7s %11s" group "idle mW" share "workload mW"]
set shown 0
foreach {group value} [lsort -stride 2 -index 1 -real -decreasing $idle] {
  if {$shown == 12} {
    break
  }
  set busy [expr {[dict exists $workload $group] ? [dict get $workload $group] : 0.0}]
  say [format "%-40s %9.3f %6.1f%% %11.3f" $group $value [expr {100.0 * $value / [dict get $power idle cells]}] $busy]
  incr shown
}
say ""
fail [format "idle ratio %.1f%% of the workload's standard-cell power, above %s%%" $ratio $limit]
