# ============================================================================
# port_paths.tcl    Port paths of a routed layout at one corner
# ============================================================================
#
# Reads a routed DEF with its SPEF and the functional constraints, with the
# port budgets of the specification, at the corner whose Liberty LIB_FILES
# names, and writes to TABLE, for each interface, the worst setup and hold
# slack of its port paths and the routed length of its port nets (from the
# pin to the first cell). A report for the run records, not a check: the
# sign-off timing judges these paths.

read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set groups {
  {segment_in   input  {seg_valid seg_data[*] seg_eof}}
  {segment_out  output {seg_ready}}
  {link_out     output {link_valid link_data[*]}}
  {link_in      input  {link_ready}}
  {config_in    input  {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}}
  {config_out   output {cfg_ack cfg_rdata[*]}}
  {scan_in      input  {scan_in[*]}}
  {scan_out     output {scan_out[*]}}
}

proc worst {direction ports kind} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $ports -path_delay $kind -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $kind path [expr {$direction eq "input" ? "from" : "to"}] $ports"
  }
  return $worst
}

# Routed length of the nets on the ports, in um, from the router's report
proc port_wire {ports} {
  set total 0.0
  foreach port $ports {
    set net [get_nets [get_full_name $port]]
    sta::redirect_string_begin
    report_wire_length -net $net -detailed_route
    set text [sta::redirect_string_end]
    if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
      error "no routed length for [get_full_name $net]"
    }
    set total [expr {$total + $length}]
  }
  return $total
}

set table [open $::env(TABLE) w]
puts $table [format "%-12s %5s %10s %10s %12s" group pins "setup ps" "hold ps" "port nets um"]
foreach group $groups {
  lassign $group name direction patterns
  set ports [get_ports $patterns]
  puts $table [format "%-12s %5d %10.1f %10.1f %12.1f" $name [llength $ports] \
    [worst $direction $ports max] [worst $direction $ports min] [port_wire $ports]]
}
close $table
