# ============================================================================
# views_ports.tcl    Ports of the block from its netlist
# ============================================================================

# {name {direction msb lsb}} for each port of the netlist's first module,
# with msb and lsb empty for a single bit
proc netlist_ports {netlist} {
  set input [open $netlist r]
  set ports {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;} $line \
           -> direction msb lsb name]} {
      dict set ports $name [list $direction $msb $lsb]
    } elseif {[dict size $ports] && [regexp {^\s*(wire|assign|endmodule|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $input
  if {![dict size $ports]} {
    error "no ports found in $netlist"
  }
  return $ports
}

# {bit direction} for every bit of every port
proc port_bits {ports} {
  set bits {}
  dict for {name port} $ports {
    lassign $port direction msb lsb
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}
