# ============================================================================
# clock_network.tcl    Clock tree cells and gated clock nets
# ============================================================================

# Walks forward from each clock port through buffers, inverters and clock
# gates. clock_cell(INST) is buffer or gate, and clock_net(NET) holds the
# port's name and 1 behind a gate, 0 before one.
proc walk_clock_network {ports} {
  global clock_cell clock_net
  array unset clock_cell
  array unset clock_net
  set block [ord::get_db_block]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port is missing or unconnected"
    }
    set front [list [list [$bterm getNet] 0]]
    while {[llength $front]} {
      set next {}
      foreach entry $front {
        lassign $entry net gated
        if {[info exists clock_net($net)]} {
          continue
        }
        set clock_net($net) [list $port $gated]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set clock_cell($inst) gate
            lappend next [list [[$inst findITerm GCLK] getNet] 1]
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set clock_cell($inst) buffer
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [list [$output getNet] $gated]
              }
            }
          }
        }
      }
      set front $next
    }
  }
}

# The clock port and gating of a clock pin, or {} off the network
proc clock_of {iterm} {
  global clock_net
  set net [$iterm getNet]
  if {$net eq "NULL" || ![info exists clock_net($net)]} {
    return {}
  }
  return $clock_net($net)
}

proc is_register {inst} {
  regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]
}
