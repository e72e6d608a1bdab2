# ============================================================================
# clock_latency.tcl    Clock insertion delay, skew and root gates
# ============================================================================

source [file join [file dirname [info script]] .. .. flow open.tcl]

set enable_reach [expr {[info exists ::env(ENABLE_REACH)] ? $::env(ENABLE_REACH) : 5.0}]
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
  say [format "%-5s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr faults
  }
}

# ============================================================================
# Extracted parasitics
# ============================================================================

# Timing sees the extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# ============================================================================
# Clock pins by kind
# ============================================================================

source [file join [file dirname [info script]] clock_network.tcl]
walk_clock_network {clk cfg_clk}

set dbu [$block getDbUnitsPerMicron]

# The database keeps the brackets of a name escaped, as the timer wants them.
proc sta_pin {inst pin} {
  get_pins "[$inst getName]/$pin"
}

set groups [dict create]
set root_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        dict lappend groups "SRAM clock pins" [sta_pin $inst [[$iterm getMTerm] getName]]
      }
    }
    continue
  }
  set gate [string match ICG* [$master getName]]
  if {!$gate && ![is_register $inst]} {
    continue
  }
  set clock [clock_of [$inst findITerm CLK]]
  if {![llength $clock]} {
    continue
  }
  lassign $clock port gated
  if {$port ne "clk"} {
    set kind "$port registers"
  } elseif {$gate} {
    set kind [expr {$gated ? "stage clock gates" : "root clock gates"}]
    if {!$gated} {
      lappend root_gates $inst
    }
  } else {
    set kind [expr {$gated ? "flops behind a gate" : "flops on the tree"}]
  }
  dict lappend groups $kind [sta_pin $inst CLK]
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

# Arrivals are late ones at SS, from the clk port edge, so one derate holds
# for every pin and the skew is the spread of one analysis.
say [format "%-22s %6s %8s %8s %8s %8s" group pins "min ps" "mean ps" "max ps" "skew ps"]
set every {}
foreach kind {"flops on the tree" "flops behind a gate" "SRAM clock pins" "root clock gates" "stage clock gates"
              "cfg_clk registers"} {
  if {![dict exists $groups $kind]} {
    say [format "%-22s %6d" $kind 0]
    continue
  }
  set arrivals {}
  foreach pin [dict get $groups $kind] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {$kind ne "cfg_clk registers" && ![string match *gates $kind]} {
    lappend every {*}$arrivals
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  say [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $kind [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}
set low  [tcl::mathfunc::min {*}$every]
set high [tcl::mathfunc::max {*}$every]
set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
say [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" "clk flops and SRAMs" [llength $every] $low $mean $high \
  [expr {$high - $low}]]
say ""

# ============================================================================
# Root gates and their enable registers
# ============================================================================

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Registers that drive the net through at most four levels of logic
proc enable_registers {net} {
  set found {}
  set front [list $net]
  for {set level 0} {$level < 4 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend found $inst
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  lsort -unique $found
}

verdict [expr {[llength $root_gates] > 0}] "root gates" "[llength $root_gates] on the clk tree without a gate in front"
say ""
say [format "%-16s %9s %9s  %-34s %11s" gate "clock ps" "slack ps" "enable register" "distance um"]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
  set arrival [get_property [sta_pin $gate CLK] arrival_max_rise]
  set slack [get_property [sta_pin $gate ENA] slack_max]
  set registers [enable_registers [[$gate findITerm ENA] getNet]]
  lassign [centre $gate] gate_x gate_y
  set label [lindex [split [$gate getName] .] 0]
  if {![llength $registers]} {
    say [format "%-16s %9.1f %9.1f  %-34s %11s" $label $arrival $slack "none" "-"]
    verdict 0 "$label enable" "no register within four levels of logic"
  }
  foreach register $registers {
    lassign [centre $register] register_x register_y
    set distance [expr {abs($gate_x - $register_x) + abs($gate_y - $register_y)}]
    say [format "%-16s %9.1f %9.1f  %-34s %11.1f" $label $arrival $slack \
      [string map {\\ ""} [$register getName]] $distance]
    if {$distance > $enable_reach} {
      verdict 0 "$label enable" [format "register %.1f um from the gate, above %.1f um" $distance $enable_reach]
    }
  }
  if {$slack < 0} {
    verdict 0 "$label enable" [format "gating check fails by %.1f ps" [expr {-$slack}]]
  }
}
say ""
if {$faults} {
  say "FAIL  clock: $faults faults"
  close $report
  exit 1
}
say [format "ok    clock: enable registers within %.1f um, gating checks met at SS" $enable_reach]
close $report
