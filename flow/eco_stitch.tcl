# ============================================================================
# eco_stitch.tcl    New flops stitched into the existing scan chains
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# ============================================================================
# Chain tracing
# ============================================================================

# The scan element that a net feeds, through buffers and inverters: a flop's
# SI, a lockup latch's D or a scan output. Hold buffers may sit on the way.
proc next_element {net} {
  set found {}
  set inversions 0
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net parity
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach port [$net getBTerms] {
        if {[string match {scan_out*} [$port getName]]} {
          lappend found [list port $port $net $parity]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF} $master] && $pin eq "SI"} {
          lappend found [list flop $inst $net $parity]
        } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
          lappend found [list latch $inst $net $parity]
        } elseif {[is_logic $inst]} {
          set inputs 0
          foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
              incr inputs
            }
          }
          if {$inputs == 1} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL"} {
              lappend next [list [$output getNet] [expr {$parity ^ [regexp {INV} $master]}]]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each chain as a list of its elements in order; an element is a list of
# kind, instance and the net that feeds its scan input.
proc trace_chains {count} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan_in\[$chain\] is not connected"
    }
    set net [$port getNet]
    set elements {}
    set inversions 0
    for {set step 0} {$step < 100000} {incr step} {
      set found [next_element $net]
      if {[llength $found] != 1} {
        error "chain $chain: [llength $found] scan elements follow net [$net getName], not one"
      }
      lassign [lindex $found 0] kind object feed parity
      set inversions [expr {$inversions + $parity}]
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          error "chain $chain ends at [$object getName]"
        }
        break
      }
      lappend elements [list $kind $object $feed]
      if {$kind eq "flop"} {
        incr inversions
        set net [output_net $object]
      } else {
        set net [[$object findITerm Q] getNet]
      }
    }
    lappend chains [list $elements [expr {$inversions % 2}]]
  }
  return $chains
}

proc flop_count {elements} {
  set count 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      incr count
    }
  }
  return $count
}

proc chain_table {chains} {
  set lines [list [format "%-6s %7s %8s %9s" chain flops lockups inversion]]
  set index 0
  foreach entry $chains {
    lassign $entry elements parity
    set flops [flop_count $elements]
    set latches [expr {[llength $elements] - $flops}]
    lappend lines [format "%-6d %7d %8d %9s" $index $flops $latches [expr {$parity ? "odd" : "even"}]]
    incr index
  }
  join $lines \n
}

set before [trace_chains $chain_count]
puts "stitch: chains before"
puts [chain_table $before]

# ============================================================================
# New flops and their domains
# ============================================================================

set stitched {}
foreach entry $before {
  foreach element [lindex $entry 0] {
    dict set stitched [lindex $element 1] 1
  }
}
set new_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || [dict exists $stitched $inst]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] has its scan input connected but is in no chain"
  }
  lappend new_flops $inst
}
if {![llength $new_flops]} {
  error "no new flop to stitch"
}

proc domain {inst} {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk cfg_clk}} {
    error "[$inst getName] is clocked from '$clock'"
  }
  return $clock
}

# A new flop that captures data of the other clock must be followed by a flop
# of its own domain, as in the original stitch.
set depth 8
foreach inst $new_flops {
  set own [domain $inst]
  set capture($inst) 0
  if {$own eq "clk"} {
    foreach source [register_sources [[$inst findITerm D] getNet] $depth] {
      if {[clock_port [[$source findITerm CLK] getNet]] eq "cfg_clk"} {
        set capture($inst) 1
      }
    }
  } else {
    foreach source [register_sources [[$inst findITerm D] getNet] $depth] {
      if {[clock_port [[$source findITerm CLK] getNet]] eq "clk"} {
        set capture($inst) 1
      }
    }
  }
}

# ============================================================================
# Insertion points
# ============================================================================

# Each chain as a list of flops with domain and place, for the search
set chains {}
set lengths {}
foreach entry $before {
  set members {}
  foreach element [lindex $entry 0] {
    lassign $element kind inst
    if {$kind eq "flop"} {
      lassign [$inst getLocation] x y
      lappend members [list $inst [domain $inst] $x $y]
    } else {
      lappend members [list $inst latch 0 0]
    }
  }
  lappend chains $members
  lappend lengths [flop_count [lindex $entry 0]]
}

# The nearest flop after which a new flop may go in a chain, or {} if none
proc best_point {flop members} {
  global capture
  set own [domain $flop]
  lassign [$flop getLocation] x y
  set best {}
  set best_distance Inf
  set last [expr {[llength $members] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $members $i] inst kind other_x other_y
    if {$kind ne $own} {
      continue
    }
    if {$capture($flop)} {
      if {$i == $last || [lindex $members [expr {$i + 1}] 1] ne $own} {
        continue
      }
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $inst $distance]
    }
  }
  return $best
}

# The new flop and chain that are closest go first, among the shortest
# chains only, so that the lengths never differ by more than one.
set waiting $new_flops
set placements {}
while {[llength $waiting]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set choice {}
  set choice_distance Inf
  foreach flop $waiting {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      if {[lindex $lengths $chain] != $shortest} {
        continue
      }
      set key "$flop,$chain"
      if {![info exists point($key)]} {
        set point($key) [best_point $flop [lindex $chains $chain]]
      }
      if {[llength $point($key)] && [lindex $point($key) 1] < $choice_distance} {
        set choice_distance [lindex $point($key) 1]
        set choice [list $flop $chain [lindex $point($key) 0]]
      }
    }
  }
  if {![llength $choice]} {
    error "no shortest chain takes any of [llength $waiting] new flops, such as [[lindex $waiting 0] getName]"
  }
  lassign $choice flop chain after
  set members [lindex $chains $chain]
  set index [lsearch -index 0 $members $after]
  lassign [$flop getLocation] x y
  lset chains $chain [linsert $members [expr {$index + 1}] [list $flop [domain $flop] $x $y]]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  lappend placements [list $flop $chain $after $choice_distance]
  set waiting [lsearch -all -inline -not -exact $waiting $flop]
  foreach key [array names point "*,$chain"] {
    unset point($key)
  }
}

# ============================================================================
# Stitching
# ============================================================================

# The input of the cell that leads from a flop's output net to a scan output
# port, through the port's buffers
proc port_head {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_logic $inst] || [$inst getFirstOutput] eq "NULL"} {
      continue
    }
    foreach entry [next_element [[$inst getFirstOutput] getNet]] {
      if {[lindex $entry 0] eq "port" && [lindex $entry 1] eq $port} {
        return $iterm
      }
    }
  }
  return NULL
}

# The new flop takes the net at its successor's scan input, so the hold
# buffers of the old link stay before it, and the successor moves to the new
# flop's output. A lockup latch that follows takes the new flop's clock. At
# the end of a chain the new flop goes before the port's buffer, which then
# takes the new flop's output, so no flop drives a port without a buffer.
set report {}
foreach entry $placements {
  lassign $entry flop chain after distance
  set found [next_element [output_net $after]]
  if {[llength $found] != 1} {
    error "[$after getName] feeds [llength $found] scan elements"
  }
  lassign [lindex $found 0] kind successor feed
  set output [output_net $flop]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan_q"]
    [$flop findITerm QN] connect $output
  }
  if {$kind eq "port"} {
    set head [port_head [output_net $after] $successor]
    if {$head ne "NULL"} {
      set kind buffer
      set successor $head
      set feed [output_net $after]
    }
  }
  [$flop findITerm SI] connect $feed
  switch $kind {
    flop {
      set iterm [$successor findITerm SI]
      $iterm disconnect
      $iterm connect $output
    }
    latch {
      set iterm [$successor findITerm D]
      $iterm disconnect
      $iterm connect $output
      set clock [$successor findITerm CLK]
      $clock disconnect
      $clock connect [[$flop findITerm CLK] getNet]
    }
    buffer {
      $successor disconnect
      $successor connect $output
    }
    port {
      $successor disconnect
      $successor connect $output
    }
  }
  lappend report [format "%-48s %5d  %-48s %7.1f um" [$flop getName] $chain [$after getName] \
    [expr {double($distance) / $dbu}]]
}

# ============================================================================
# Checks
# ============================================================================

set after_chains [trace_chains $chain_count]
puts "stitch: chains after"
puts [chain_table $after_chains]

set faults {}
set counts {}
set members {}
set index 0
foreach entry $after_chains {
  set elements [lindex $entry 0]
  lappend counts [flop_count $elements]
  set previous ""
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "latch"} {
      set previous latch
      continue
    }
    dict set members $inst 1
    set own [domain $inst]
    if {$previous ne "" && $previous ne "latch" && $previous ne $own} {
      lappend faults "chain $index changes from $previous to $own without a lockup latch at [$inst getName]"
    }
    set previous $own
  }
  incr index
}
foreach flop $new_flops {
  if {![dict exists $members $flop]} {
    lappend faults "[$flop getName] is in no chain"
  }
}
set total 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr total
    if {![dict exists $members $inst]} {
      lappend faults "[$inst getName] is in no chain"
    }
  }
}
set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
if {$spread > 1} {
  lappend faults "chain lengths differ by $spread flops"
}
if {[tcl::mathop::+ {*}$counts] != $total} {
  lappend faults "the chains hold [tcl::mathop::+ {*}$counts] of $total scan flops"
}
if {[llength $faults]} {
  error "stitch faults: [join [lrange $faults 0 9] {; }]"
}

set channel [open $::env(REPORTS_DIR)/eco_scan_chains.rpt w]
puts $channel "Before\n[chain_table $before]\n"
puts $channel "After\n[chain_table $after_chains]\n"
puts $channel [format "%-48s %5s  %-48s %10s" flop chain "after flop" distance]
puts $channel [join $report \n]
close $channel

# The chain report in the form of the release stitch, which the scan checks
# read
set channel [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $channel [format "%-6s %6s %8s  %s" chain length lockups "first and last flop"]
set index 0
foreach entry $after_chains {
  set flops {}
  set latches 0
  foreach element [lindex $entry 0] {
    if {[lindex $element 0] eq "flop"} {
      lappend flops [lindex $element 1]
    } else {
      incr latches
    }
  }
  puts $channel [format "%-6d %6d %8d  %s  %s" $index [llength $flops] $latches \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $channel

puts [format "stitch: %d new flops joined, chains of %d to %d flops" \
  [llength $new_flops] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]

# ============================================================================
# Checkpoint
# ============================================================================

global_connect
require_supplies
require_legal_macros

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
