# ============================================================================
# netlist.tcl    Register, clock and data walks through the netlist
# ============================================================================

proc is_register {inst} {
  regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]
}

proc is_logic {inst} {
  expr {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]}
}

# The clock port behind a clock net, through clock gates, buffers and
# inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_logic $inst]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# Registers whose data pin the net reaches through logic
proc register_loads {net levels} {
  set found {}
  set front [list $net]
  for {set level 0} {$level < $levels && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[is_logic $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  lsort -unique $found
}

# Registers that drive the net through logic
proc register_sources {net levels} {
  set found {}
  set front [list $net]
  for {set level 0} {$level < $levels && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[is_logic $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  lsort -unique $found
}

# The root clock gates of the core clock, by their wrappers' names
proc root_clock_gates {} {
  set gates {}
  foreach name {u_lane_gate u_reader_gate u_counts_gate u_claim_gate u_binner_gate u_queue_gate u_bank_gate} {
    set gate [[ord::get_db_block] findInst $name.u_cell]
    if {$gate eq "NULL"} {
      error "no root clock gate $name.u_cell"
    }
    lappend gates $gate
  }
  return $gates
}

# The clock root, at the centre of the lane band above the bin-store SRAMs,
# in database units
proc clock_root {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set sram_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
    }
  }
  list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {($sram_top + [$core yMax]) / 2}]
}
