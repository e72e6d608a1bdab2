# ============================================================================
# stage_tap.tcl    Link stage valid tap for the latency check
# ============================================================================
#
# tclsh stage_tap.tcl rtl OUTPUT
# tclsh stage_tap.tcl NETLIST OUTPUT

lassign $argv netlist output

set register u_link_output.stage_valid

if {$netlist eq "rtl"} {
  set value "latency_check.dut.$register"
} else {
  set channel [open $netlist]
  set text [read $channel]
  close $channel

  # Synthesis keeps the register's name and adds the kind of flop after a $
  set escaped [string map {. \\.} $register]
  set pattern "\n\[ \t\]*\[A-Za-z0-9_\]+\[ \t\]+\\\\($escaped\(\\$\[^ \t\]*\)?)\[ \t\]*\\("
  set found [regexp -all -inline -indices -- $pattern $text]
  if {[llength $found] != 3} {
    error "[expr {[llength $found] / 3}] flops named $register in $netlist, expected one"
  }
  lassign [lindex $found 1] first last
  set name [string range $text $first $last]
  set end [string first ";" $text $last]
  set statement [string range $text $last $end]

  # The flop keeps the register's polarity, so QN is its complement
  if {[regexp {\.QN\(} $statement]} {
    set value "!latency_check.dut.\\$name .QN"
  } elseif {[regexp {\.Q\(} $statement]} {
    set value "latency_check.dut.\\$name .Q"
  } else {
    error "flop $name has neither Q nor QN"
  }
}

set channel [open $output w]
puts $channel "module stage_tap;"
puts $channel "  wire valid = $value;"
puts $channel "endmodule"
close $channel
puts "stage tap: $value"
