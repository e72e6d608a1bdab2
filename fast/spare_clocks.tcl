# ============================================================================
# spare_clocks.tcl    Spare flops on ungated clock leaves
# ============================================================================

# The spare stage clocks each spare flop from the net of its nearest core
# flop, which is nearly always behind a clock gate. A fix that needs a flop
# on the free-running clock then has to move the flop's clock pin, as five of
# the seven flops of release 1.4 did. Every third spare flop is therefore
# moved to the clock net of its nearest core flop on the ungated clk branch.
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow netlist.tcl]

set every 3
set clock_net [[$block findBTerm clk] getNet]

# ============================================================================
# Core flops on the ungated branch
# ============================================================================

set free_flops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^SDF} [[$inst getMaster] getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend free_flops [list $inst $x $y]
}
if {![llength $free_flops]} {
  error "spares: no core flop on the ungated clk net"
}

# ============================================================================
# Spare flops, by group
# ============================================================================

set spare_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop_0$} [$inst getName] -> group]} {
    lappend spare_flops [list $group $inst]
  }
}
set spare_flops [lsort -integer -index 0 $spare_flops]
if {![llength $spare_flops]} {
  error "spares: no spare flop"
}

set moved 0
set farthest 0.0
foreach entry $spare_flops {
  lassign $entry group inst
  if {$group % $every != 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance Inf
  foreach flop $free_flops {
    lassign $flop core fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $core
      set best_distance $distance
    }
  }
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect [[$best findITerm CLK] getNet]
  incr moved
  set farthest [expr {max($farthest, double($best_distance) / [$block getDbUnitsPerMicron])}]
}

set free_spares 0
foreach entry $spare_flops {
  if {[[[lindex $entry 1] findITerm CLK] getNet] eq $clock_net} {
    incr free_spares
  }
}
puts [format "spares: %d of %d spare flops on the ungated clk net, %d moved there, farthest %.1f um from its core flop" \
  $free_spares [llength $spare_flops] $moved $farthest]
if {$free_spares < [llength $spare_flops] / $every} {
  error "spares: only $free_spares spare flops on the ungated clk net"
}

write_checkpoint $::env(OUTPUT)
