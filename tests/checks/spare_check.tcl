# ============================================================================
# spare_check.tcl    Spare cells of a layout
# ============================================================================
#
# Reads the database named by CHECKED_DB and checks the spare groups that
# the spare stage added (cells named spare_GROUP_KIND):
#   - each group is whole: the tie cell, four two-input gates, two
#     inverters, a buffer, an AOI21, an OAI21 and a scan flop;
#   - the spares are 0.8% to 1.2% of the logic cells, ties aside;
#   - every gate input and the flop's data input is on its group's tie net,
#     which the tie cell drives and nothing outside the group reads;
#   - every gate output is open;
#   - the gates and tie cells are dont_touch, the flops are not;
#   - each flop's clock comes from the clk port through the tree, SE from
#     scan_en through its buffers, and its scan input and output are wired,
#     so it is on a chain;
#   - each group's cells stand within 10 um of one another.
# With SPARE_USES naming files of used spares (name, use, function, clock
# root; one a line), those spares are checked as used instead:
#   - each used gate has left its tie net and drives a net with a load;
#   - each used flop has left its tie net, is clocked from a leaf of its
#     root and is still on a chain;
#   - every spare that has left its tie net is listed, and the list names
#     no spare twice.
# It prints a verdict for each item and exits 1 on any fault.

source [file join [file dirname [info script]] .. .. flow netlist.tcl]

read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set faults 0
proc verdict {ok item detail {examples {}}} {
  global faults
  puts [format "%-5s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  foreach line [lrange $examples 0 4] {
    puts "      $line"
  }
  if {!$ok} {
    incr faults
  }
}

set kinds {tie nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 buf_0 aoi21_0 oai21_0 flop_0}
set masters {
  tie TIELOx1 nand2 NAND2x1 nor2 NOR2x1 inv INVx2 buf BUFx2 aoi21 AOI21x1 oai21 OAI21x1 flop SDFHx1
}

array set use {}
if {[info exists ::env(SPARE_USES)]} {
  foreach file $::env(SPARE_USES) {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[string trim $line] eq ""} {
        continue
      }
      lassign $line name kind function root
      if {[info exists use($name)]} {
        lappend double_uses $name
      }
      set use($name) [list $kind $function $root]
    }
    close $channel
  }
}

proc clock_root_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master] || [$inst findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set logic 0
array set group {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_(\w+)$} $name -> number kind]} {
    lappend group($number) [list $kind $inst]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr logic
  }
}

# ============================================================================
# Groups and share
# ============================================================================

set broken {}
set spares 0
foreach number [lsort -integer [array names group]] {
  set found [lsort [lmap entry $group($number) {lindex $entry 0}]]
  if {$found ne [lsort $kinds]} {
    lappend broken "group $number has [join $found { }]"
  }
  foreach entry $group($number) {
    lassign $entry kind inst
    regsub {_\d+$} $kind "" base
    if {![string match "[dict get $masters $base]_ASAP7_75t_*" [[$inst getMaster] getName]]} {
      lappend broken "[$inst getName] is a [[$inst getMaster] getName]"
    }
    if {$kind ne "tie"} {
      incr spares
    }
  }
}
set groups [array size group]
verdict [expr {$groups > 0 && ![llength $broken]}] groups "$groups groups of [expr {[llength $kinds] - 1}] spares and a tie cell" $broken
set share [expr {$logic ? 100.0 * $spares / $logic : 0}]
verdict [expr {$share >= 0.8 && $share <= 1.2}] share [format "%d spares for %d logic cells, %.2f%%" $spares $logic $share]

# ============================================================================
# Wiring
# ============================================================================

# A used spare has left its tie net on every input; a gate drives a net
# that has a load, and a flop is clocked from a leaf of its root
set used {}
set used_count 0
proc check_used {inst tie_net kind function root} {
  global used used_count
  incr used_count
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {SI SE CLK}} {
      if {$net eq "NULL" || $net eq $tie_net} {
        lappend used "$name/$pin is [expr {$net eq "NULL" ? "open" : "still tied"}]"
      }
    }
    if {[$iterm isOutputSignal] && $kind ne "flop"} {
      if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
        lappend used "$name/$pin drives no load"
      }
    }
  }
  if {$kind eq "flop"} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root_of $clock] ne $root} {
      lappend used "$name: clock [expr {$clock eq "NULL" ? "open" : [$clock getName]}] is not on $root"
    }
  }
}

set wiring {}
set touch {}
set clocks {}
set chains {}
set places {}
foreach number [lsort -integer [array names group]] {
  set tie_net ""
  foreach entry $group($number) {
    lassign $entry kind inst
    if {$kind eq "tie"} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  if {$tie_net eq "" || $tie_net eq "NULL"} {
    lappend wiring "group $number: no tie net"
    continue
  }
  foreach iterm [$tie_net getITerms] {
    if {![string match "spare_${number}_*" [[$iterm getInst] getName]]} {
      lappend wiring "group $number: tie net reaches [[$iterm getInst] getName]"
    }
  }
  if {[llength [$tie_net getBTerms]]} {
    lappend wiring "group $number: tie net reaches a port"
  }

  set xs {}
  set ys {}
  foreach entry $group($number) {
    lassign $entry kind inst
    set name [$inst getName]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set is_flop [regexp {^SDF} [[$inst getMaster] getName]]
    if {$is_flop == [$inst isDoNotTouch]} {
      lappend touch "$name: dont_touch [$inst isDoNotTouch]"
    }
    if {$kind eq "tie"} {
      continue
    }
    if {[info exists use($name)]} {
      lassign $use($name) use_kind function root
      check_used $inst $tie_net $use_kind $function $root
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {!$is_flop && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
          lappend wiring "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {!$is_flop || $pin eq "D"} {
        if {$net ne $tie_net} {
          lappend wiring "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
    }
    if {$is_flop} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || [clock_port $clock] ne "clk"} {
        lappend clocks "$name: clock [expr {$clock eq "NULL" ? "open" : [$clock getName]}]"
      }
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL" || [clock_port $enable] ne "scan_en"} {
        lappend chains "$name: SE is not scan_en"
      }
      set scan_in [[$inst findITerm SI] getNet]
      set scan_out [[$inst findITerm QN] getNet]
      if {$scan_in eq "NULL" || [$scan_in getFirstOutput] eq "NULL" && ![llength [$scan_in getBTerms]]} {
        lappend chains "$name: scan input open"
      }
      if {$scan_out eq "NULL" || [$scan_out getITermCount] + [$scan_out getBTermCount] < 2} {
        lappend chains "$name: scan output open"
      }
    }
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$spread > 10.0} {
    lappend places [format "group %d spreads over %.1f um" $number $spread]
  }
}
verdict [expr {![llength $wiring]}] wiring "inputs on their group's tie net, gate outputs open" $wiring
if {[info exists ::env(SPARE_USES)]} {
  set listed [array size use]
  if {[info exists double_uses]} {
    lappend used "listed twice: [join $double_uses { }]"
  }
  if {$listed != $used_count} {
    lappend used "$listed spares listed as used, $used_count found"
  }
  verdict [expr {![llength $used] && $used_count > 0}] used \
    "$used_count used spares off their tie nets, driving loads, flops on their roots" $used
}
verdict [expr {![llength $touch]}] dont_touch "gates and ties dont_touch, flops free" $touch
verdict [expr {![llength $clocks]}] clocks "every spare flop clocked from clk" $clocks
verdict [expr {![llength $chains]}] chains "every spare flop on scan_en and wired into a chain" $chains
verdict [expr {![llength $places]}] places "each group within 10 um" $places

# With SPARE_FREE_FLOPS set, at least that many spare flops must be clocked
# from leaves of the ungated clk branch, with no clock gate behind them.
if {[info exists ::env(SPARE_FREE_FLOPS)]} {
  set free_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
      incr spare_flops
      if {[clock_root_of [[$inst findITerm CLK] getNet]] eq "clk"} {
        incr free_flops
      }
    }
  }
  verdict [expr {$free_flops >= $::env(SPARE_FREE_FLOPS)}] ungated \
    "$free_flops of $spare_flops spare flops on ungated clk leaves, at least $::env(SPARE_FREE_FLOPS)"
}

# ============================================================================
# List
# ============================================================================

# With SPARE_LIST set, every spare cell is listed there with its cell, its
# lower left corner and orientation, and a flop's clock net.
if {[info exists ::env(SPARE_LIST)]} {
  set channel [open $::env(SPARE_LIST) w]
  puts $channel "# Spare cells of [file tail $::env(CHECKED_DB)], written by tests/checks/spare_check.tcl."
  if {[info exists ::env(SPARE_LIST_LEVEL)]} {
    set level $::env(SPARE_LIST_LEVEL)
    puts $channel "# Generated by make $level-spares-check; make $level-views-commit copies it into views/$level/."
    puts $channel "# name, cell, x and y of the lower left corner in um, orientation, clock net of a flop,"
    puts $channel "# the clock gate or port behind it"
  } elseif {[info exists ::env(SPARE_USES)]} {
    puts $channel "# Generated by make links-spares-check; make links-views-commit copies it into views/links/."
    puts $channel "# name, cell, x and y of the lower left corner in um, orientation, clock net of a flop,"
    puts $channel "# the clock gate or port behind it, and the use: unused, gate and the net it drives,"
    puts $channel "# flop and its register, or repair and what it mends"
  } else {
    puts $channel "# Generated by make compact-spares-check; make compact-views-commit copies it into views/compact/."
    puts $channel "# name, cell, x and y of the lower left corner in um, orientation, clock net of a flop"
  }
  foreach number [lsort -integer [array names group]] {
    foreach entry [lsort -index 0 $group($number)] {
      lassign $entry kind inst
      lassign [$inst getLocation] x y
      set clock [$inst findITerm CLK]
      set line [format "%-18s %-22s %9.3f %9.3f %-3s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
        [expr {$clock eq "NULL" ? "" : [[$clock getNet] getName]}]]
      if {[info exists ::env(SPARE_LIST_LEVEL)] && ![info exists ::env(SPARE_USES)] && $clock ne "NULL"} {
        set line [format "%-60s %s" $line [clock_root_of [$clock getNet]]]
      }
      if {[info exists ::env(SPARE_USES)]} {
        set root [expr {$clock eq "NULL" ? "" : [clock_root_of [$clock getNet]]}]
        set what [expr {[info exists use([$inst getName])] ? [lrange $use([$inst getName]) 0 1] : "unused"}]
        if {$kind eq "tie"} {
          set what tie
        }
        set line [format "%-60s %-34s %s" $line $root [join $what " "]]
      }
      puts $channel $line
    }
  }
  close $channel
}

if {$faults} {
  puts "FAIL  $faults spare items"
  exit 1
}
puts "ok    spare cells as planned"
exit 0
