# ============================================================================
# views_timing.tcl    Port timing of the routed block or its model
# ============================================================================

# Every port is timed from the clock edge at its clock pin, with no slew at
# the inputs, no clock uncertainty and the same load on every output. These
# are the conditions at which a top reads the model's arcs, so the block and
# the model give the same figures when the model is true.

source [file join [file dirname [info script]] views_ports.tcl]

set role $::env(ROLE)
set load $::env(OUTPUT_LOAD)

read_lef $::env(TECH_LEF)

# ============================================================================
# Routed block under one mode
# ============================================================================

# The mode's port budgets are left out, since a delay with a reference pin
# can't be replaced. Each port gets its own zero delay below instead.
if {$role eq "block"} {
  foreach file $::env(LIB_FILES) {
    read_liberty $file
  }
  foreach file [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $file
  }
  read_def $::env(DEF)

  set ::clock_tree_built 1
  namespace eval ::budget {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::budget::$command
    proc ::$command {args} {}
  }
  set status [catch {read_sdc $::env(SDC_FILE)} message]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::budget::$command ::$command
  }
  if {$status} {
    error "$::env(SDC_FILE): $message"
  }
  set_propagated_clock [all_clocks]
  unset_clock_uncertainty [all_clocks]

  # The sign-off timer passes no rising edge through a clock gate whose test
  # enable is held at 1, as in shift, and would leave the gated registers
  # untimed. The test enables are set to 0 instead, so the clock reaches
  # those registers as it does in silicon.
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }

  # A load set after the parasitics is timed wrongly until they are read again.
  set_load $load [all_outputs]
  read_spef $::env(SPEF)
}

# ============================================================================
# Model inside a wrapper
# ============================================================================

# The top's 5% derate is applied as the top's sign-off applies it. It scales
# the model's delays and leaves its checks alone.
if {$role eq "model"} {
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(MODEL)

  set design $::env(DESIGN_NAME)
  set ports [netlist_ports $::env(NETLIST)]
  set wrapper [open $::env(WRAPPER) w]
  puts $wrapper "module ${design}_wrapper ([join [dict keys $ports] {, }]);"
  dict for {name port} $ports {
    lassign $port direction msb lsb
    puts $wrapper "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
  }
  set connections [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }]
  puts $wrapper "  $design u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  read_verilog $::env(WRAPPER)
  link_design ${design}_wrapper

  foreach pin {clk cfg_clk} {
    create_clock -name $pin -period 10000 [get_ports $pin]
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set_load $load [all_outputs]
}

# ============================================================================
# Port timing
# ============================================================================

proc clock_at {pin} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $pin} {
        return $clock
      }
    }
  }
  return ""
}

proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Input rows hold setup and hold, output rows the late and early clock to
# output, in ps. The resets are left out, since they carry a bound instead of
# setup and hold, and so is scan_en, which both modes hold constant.
set checked {seg_* link_* cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata* scan_in* scan_out*}
set inputs  [get_ports -quiet $checked -filter "direction == input"]
set outputs [get_ports -quiet $checked -filter "direction == output"]
set table [open $::env(TABLE) w]
foreach pin {clk cfg_clk} {
  set clock [clock_at $pin]
  if {$clock eq ""} {
    error "no clock at $pin"
  }
  set period [get_property $clock period]
  set_input_delay  0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  foreach port $inputs {
    set late  [worst_slack -from $port -to $clock -path_delay max]
    set early [worst_slack -from $port -to $clock -path_delay min]
    if {$late ne "" && $early ne ""} {
      puts $table [format "%-16s %-8s %-6s %9.2f %9.2f" [get_full_name $port] $pin input \
        [expr {$period - $late}] [expr {-$early}]]
    }
  }
  foreach port $outputs {
    set late  [worst_slack -from $clock -to $port -path_delay max]
    set early [worst_slack -from $clock -to $port -path_delay min]
    if {$late ne "" && $early ne ""} {
      puts $table [format "%-16s %-8s %-6s %9.2f %9.2f" [get_full_name $port] $pin output \
        [expr {$period - $late}] $early]
    }
  }

  unset_input_delay  -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
close $table
