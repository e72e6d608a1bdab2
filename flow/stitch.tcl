# ============================================================================
# stitch.tcl    Scan chains by placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set chain_count   16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set stripe_height 4.0

source [file join [file dirname [info script]] netlist.tcl]

# ============================================================================
# Scan flops and their domains
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk cfg_clk}} {
    error "[$inst getName] is clocked from '$clock'"
  }
  set domain($inst) $clock
  set capture($inst) 0
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A flop that captures data of the other clock, a synchronizer's first stage
# or a held word, must be followed by a flop of its own domain, so that its
# output reaches neither a lockup latch nor a scan output.
set depth 8
foreach inst [$block getInsts] {
  if {![is_register $inst]
      || [clock_port [[$inst findITerm CLK] getNet]] ne "cfg_clk"} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  foreach load [register_loads [$output getNet] $depth] {
    if {[info exists domain($load)] && $domain($load) eq "clk"} {
      set capture($load) 1
    }
  }
  if {![info exists domain($inst)]} {
    continue
  }
  foreach source [register_sources [[$inst findITerm D] getNet] $depth] {
    if {[clock_port [[$source findITerm CLK] getNet]] eq "clk"} {
      set capture($inst) 1
    }
  }
}

set capture_count 0
foreach entry $flops {
  incr capture_count $capture([lindex $entry 0])
}
puts "stitch: [llength $flops] scan flops, $capture_count capture data of the other clock"

# ============================================================================
# Chain membership
# ============================================================================

# Chain lengths differ by at most one. The clk flops are walked in four bands
# from south to north, alternately west to east and back, and the walk is cut
# into the chains. The few cfg_clk flops all join the chains whose flops lie
# nearest to them, so that at most those chains change domain.
set total [llength $flops]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$base + ($chain < $extra)}]
}

set core_entries   {}
set config_entries {}
foreach entry $flops {
  if {$domain([lindex $entry 0]) eq "clk"} {
    lappend core_entries $entry
  } else {
    lappend config_entries $entry
  }
}

proc serpentine {entries bands} {
  set by_height [lsort -real -index 2 $entries]
  set band_size [expr {max(1, int(ceil([llength $entries] / double($bands))))}]
  set walk {}
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $by_height [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    if {$band % 2} {
      lappend walk {*}[lsort -real -decreasing -index 1 $members]
    } else {
      lappend walk {*}[lsort -real -index 1 $members]
    }
  }
  return $walk
}

proc centre {entries} {
  set count [llength $entries]
  list [expr {[tcl::mathop::+ 0.0 {*}[lmap entry $entries {lindex $entry 1}]] / $count}] \
       [expr {[tcl::mathop::+ 0.0 {*}[lmap entry $entries {lindex $entry 2}]] / $count}]
}

set core_walk [serpentine $core_entries 4]

# A first cut of the clk walk tells where each chain lies.
set hosts {}
if {[llength $config_entries]} {
  lassign [centre $config_entries] config_x config_y
  set start 0
  set distances {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $sizes $chain]
    lassign [centre [lrange $core_walk $start [expr {$start + $length - 1}]]] x y
    lappend distances [list $chain [expr {hypot($x - $config_x, $y - $config_y)}]]
    incr start $length
  }
  set left [llength $config_entries]
  foreach candidate [lsort -real -index 1 $distances] {
    if {$left <= 0} {
      break
    }
    set chain [lindex $candidate 0]
    set taken [expr {min($left, [lindex $sizes $chain] - 2)}]
    dict set hosts $chain $taken
    incr left -$taken
  }
}

set config_walk [serpentine $config_entries 2]
set start 0
set config_start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set taken [expr {[dict exists $hosts $chain] ? [dict get $hosts $chain] : 0}]
  set length [expr {[lindex $sizes $chain] - $taken}]
  set core_part [lrange $core_walk $start [expr {$start + $length - 1}]]
  set config_part [lrange $config_walk $config_start [expr {$config_start + $taken - 1}]]
  lappend chains [list $core_part $config_part]
  incr start $length
  incr config_start $taken
}

# ============================================================================
# Chain order
# ============================================================================

# Inside a chain the flops are walked in stripes of 4 um, alternately west to
# east and back. The cfg_clk flops form one run, spliced in where the clk walk
# passes nearest to them and away from both chain ends, so a chain starts and
# ends on clk like its scan ports.
proc stripes {entries height} {
  if {![llength $entries]} {
    return {}
  }
  set bottom [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
  set striped {}
  foreach entry $entries {
    set stripe [expr {int(([lindex $entry 2] - $bottom) / $height)}]
    set key [expr {$stripe % 2 ? -[lindex $entry 1] : [lindex $entry 1]}]
    lappend striped [list $entry $stripe $key]
  }
  lmap item [lsort -integer -index 1 [lsort -real -index 2 $striped]] {lindex $item 0}
}

set ordered {}
foreach parts $chains {
  lassign $parts core_part config_part
  set core_order [stripes $core_part $stripe_height]
  set sorted [lmap entry $core_order {lindex $entry 0}]
  if {[llength $config_part]} {
    set config_order [stripes $config_part $stripe_height]
    lassign [lindex $config_order 0] first x y
    set nearest 1
    set best Inf
    for {set i 1} {$i < [llength $core_order]} {incr i} {
      lassign [lindex $core_order $i] inst core_x core_y
      set distance [expr {hypot($core_x - $x, $core_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $i
      }
    }
    set sorted [linsert $sorted $nearest {*}[lmap entry $config_order {lindex $entry 0}]]
  }

  # A capturing flop that ends a domain run trades places with the nearest
  # flop of the same run that captures nothing.
  for {set i [expr {[llength $sorted] - 1}]} {$i > 0} {incr i -1} {
    set inst [lindex $sorted $i]
    set last_of_run [expr {$i == [llength $sorted] - 1
                           || $domain([lindex $sorted [expr {$i + 1}]]) ne $domain($inst)}]
    if {!$capture($inst) || !$last_of_run} {
      continue
    }
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $sorted $j]
      if {$domain($other) ne $domain($inst)} {
        set j -1
        break
      }
      if {!$capture($other)} {
        break
      }
    }
    if {$j < 0} {
      error "no place in its chain for [$inst getName], which captures data of the other clock"
    }
    set sorted [lreplace [lreplace $sorted $i $i $other] $j $j $inst]
  }
  lappend ordered $sorted
}

# ============================================================================
# Stitching
# ============================================================================

# A lockup latch, open while the clock of the flop before it is low, goes
# wherever a chain changes domain. scan_out leaves its tie cell for the last
# flop of the chain.
set lockups 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $ordered $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set changes 0
  foreach inst $members {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set name "scan_lockup_${chain}_$changes"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D]   connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr changes
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
    set previous $inst
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [$tied getBTermCount] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  lappend report [format "%-6d %6d %8d  %s  %s" $chain [llength $members] $changes \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

set lengths [lmap members $ordered {llength $members}]
puts "stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"

set channel [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $channel [format "%-6s %6s %8s  %s" chain length lockups "first and last flop"]
puts $channel [join $report \n]
close $channel

# ============================================================================
# Checks and checkpoint
# ============================================================================

global_connect
require_supplies
require_constrained
require_legal_macros

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
