# ============================================================================
# netlist_fault.tcl    Faults in a scratch copy of a netlist
# ============================================================================
#
# tclsh netlist_fault.tcl NETLIST delay REGISTER
# tclsh netlist_fault.tcl NETLIST swap-si FLOP FLOP
# tclsh netlist_fault.tcl NETLIST swap-ports PORT PORT
# tclsh netlist_fault.tcl NETLIST bypass LATCH

lassign $argv netlist mode first second

set channel [open $netlist]
set text [read $channel]
close $channel

proc quote {text} {
  regsub -all {[^A-Za-z0-9_]} $text {\\&}
}

# Start and end of the statement of one instance, by its unescaped name
proc find_instance {text name} {
  set escaped [quote [string map {\\ {}} $name]]
  set pattern "\n\[ \t\]*\[A-Za-z0-9_\]+\[ \t\]+\\\\?$escaped\(\\$\[^ \t\]*\)?\[ \t\]*\\("
  if {![regexp -indices -- $pattern $text match]} {
    error "no instance $name"
  }
  set start [expr {[lindex $match 0] + 1}]
  set end [string first ";" $text $start]
  list $start $end
}

# Net on one pin of a statement, and where the pin's parentheses start and end
proc pin_net {statement pin} {
  if {![regexp -indices -- "\\.$pin\\((\[^()\]*)\\)" $statement match inside]} {
    error "no pin $pin in: [string range $statement 0 80]"
  }
  list [string trim [string range $statement {*}$inside]] {*}$inside
}

proc set_pin {statement pin net} {
  lassign [pin_net $statement $pin] old first last
  string replace $statement $first $last "$net "
}

# ============================================================================
# Faults
# ============================================================================

switch -- $mode {
  delay {
    # The register's output net is driven one cycle later, through an
    # inverter and a second flop on the same clock
    lassign [find_instance $text $first] start end
    set statement [string range $text $start $end]
    set output [lindex [pin_net $statement QN] 0]
    set clock [lindex [pin_net $statement CLK] 0]
    set statement [set_pin $statement QN check_delay_early]
    set cells "  wire check_delay_early;\n  wire check_delay_inverted;\n"
    append cells "  INVx1_ASAP7_75t_L check_delay_inverter (.A(check_delay_early), .Y(check_delay_inverted));\n"
    append cells "  DFFHQNx1_ASAP7_75t_L check_delay_flop (.QN($output ), .CLK($clock ), .D(check_delay_inverted));\n"
    set text [string replace $text $start $end "$cells$statement"]
    puts "fault: $first drives $output one cycle late"
  }
  swap-si {
    lassign [find_instance $text $first] first_start first_end
    lassign [find_instance $text $second] second_start second_end
    set first_net [lindex [pin_net [string range $text $first_start $first_end] SI] 0]
    set second_net [lindex [pin_net [string range $text $second_start $second_end] SI] 0]
    foreach {start end net} [lsort -integer -decreasing -stride 3 -index 0 \
        [list $first_start $first_end $second_net $second_start $second_end $first_net]] {
      set statement [set_pin [string range $text $start $end] SI $net]
      set text [string replace $text $start $end $statement]
    }
    puts "fault: [string map {\\ {}} $first] takes $second_net and [string map {\\ {}} $second] takes $first_net"
  }
  swap-ports {
    set count [regsub -all -- "\\((\\s*)[quote $first](\\s*)\\)" $text "(\\1@@first@@\\2)" text]
    incr count [regsub -all -- "\\((\\s*)[quote $second](\\s*)\\)" $text "(\\1$first\\2)" text]
    set text [string map [list @@first@@ $second] $text]
    if {$count < 2} {
      error "$first and $second connect $count pins"
    }
    puts "fault: $first and $second trade their $count loads"
  }
  bypass {
    # The latch becomes a buffer on the same nets, so the next flop takes the
    # previous flop's output without the latch's half cycle of delay
    lassign [find_instance $text $first] start end
    set statement [string range $text $start $end]
    set input [lindex [pin_net $statement D] 0]
    set output [lindex [pin_net $statement Q] 0]
    set name [string map {\\ {}} $first]
    set buffer "  BUFx2_ASAP7_75t_L check_bypass_[string map {. _ [ _ ] _} $name] (.A($input ), .Y($output ));"
    set text [string replace $text $start $end $buffer]
    puts "fault: $name bypassed, $input drives $output"
  }
  default {
    error "mode $mode: use delay, swap-si, swap-ports or bypass"
  }
}

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
