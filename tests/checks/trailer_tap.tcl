# ============================================================================
# trailer_tap.tcl    Internal taps for the trailer latency check
# ============================================================================
#
# tclsh trailer_tap.tcl rtl OUTPUT
# tclsh trailer_tap.tcl NETLIST OUTPUT

lassign $argv netlist output

set top  trailer_check.dut
set rtl  [expr {$netlist eq "rtl"}]
set text ""

if {!$rtl} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
}

# Synthesis keeps a register's name and adds the kind of flop after a $, and
# the flop keeps the register's polarity, so QN is its complement
proc flop_output {register} {
  global top text
  set escaped [string map {. \\. [ \\[ ] \\]} $register]
  set pattern "\n\[ \t\]*\[A-Za-z0-9_\]+\[ \t\]+\\\\($escaped\(\\$\[^ \t\]*\)?)\[ \t\]*\\("
  set found [regexp -all -inline -indices -- $pattern $text]
  if {[llength $found] != 3} {
    error "[expr {[llength $found] / 3}] flops named $register in the netlist, expected one"
  }
  lassign [lindex $found 1] first last
  set name [string range $text $first $last]
  set end [string first ";" $text $last]
  set statement [string range $text $last $end]
  if {[regexp {\.QN\(} $statement]} {
    return "!$top.\\$name .QN"
  } elseif {[regexp {\.Q\(} $statement]} {
    return "$top.\\$name .Q"
  }
  error "flop $name has neither Q nor QN"
}

# Root clock gates, whose instances keep their names in every netlist
set gates {}
foreach unit {lane reader counts claim binner queue bank} {
  if {$rtl} {
    lappend gates "$top.u_${unit}_gate.u_cell.ENA"
  } else {
    if {[string first "\\u_${unit}_gate.u_cell " $text] < 0} {
      error "no root gate u_${unit}_gate.u_cell in the netlist"
    }
    lappend gates "$top.\\u_${unit}_gate.u_cell .ENA"
  }
}

# Combinational probes exist only in the RTL. The check then cross-checks
# the swap and the token issue against the registers.
if {$rtl} {
  set stage_valid    "$top.u_link_output.stage_valid"
  set loading_parity "$top.u_frame_ctrl.loading_frame\[0\]"
  set swap           "$top.u_frame_ctrl.swap"
  set token_issue    "$top.u_frame_ctrl.token_issue"
  set stage_data     "$top.u_link_output.stage_data"
} else {
  set stage_valid    [flop_output u_link_output.stage_valid]
  set loading_parity [flop_output {u_frame_ctrl.loading_frame[0]}]
  set swap           "1'bz"
  set token_issue    "1'bz"
  set stage_data     "{48{1'bz}}"
}

set channel [open $output w]
puts $channel "module trailer_tap;"
puts $channel "  wire        stage_valid    = $stage_valid;"
puts $channel "  wire        loading_parity = $loading_parity;"
puts $channel "  wire        swap           = $swap;"
puts $channel "  wire        token_issue    = $token_issue;"
puts $channel "  wire \[47:0\] stage_data     = $stage_data;"
puts $channel "  wire \[6:0\]  gates          = {[join $gates {, }]};"
puts $channel "endmodule"
close $channel
puts "trailer tap: stage $stage_valid, parity $loading_parity"
