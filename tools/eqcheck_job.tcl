# ============================================================================
# eqcheck_job.tcl    eqcheck job for a layout netlist against the RTL
# ============================================================================

lassign $argv netlist folder top threads
set libraries [lrange $argv 4 end]

# ============================================================================
# Netlist without scan outputs
# ============================================================================

# The reference has no scan_out, so the copy turns the port into a plain wire.
set channel [open $netlist]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> ports]} {
  error "$netlist has no module header"
}
set names [lmap name [split [string range $text {*}$ports] ,] {string trim $name}]
if {"scan_out" ni $names} {
  error "$netlist has no scan_out port to take off"
}
set names [lsearch -all -inline -not -exact $names scan_out]
set text [string replace $text {*}$ports "\n    [join $names ",\n    "]"]
if {![regsub {\moutput\s+(\[[^]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text]} {
  error "$netlist declares no scan_out output"
}

set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel

# ============================================================================
# Job
# ============================================================================

# Both clocks are listed and the pulse rule is off, since the two clock
# domains would else be refused. Scan is compared in functional mode.
set quoted [lmap library $libraries {format '%s' $library}]
set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk', 'cfg_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 1800"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel
