# ============================================================================
# scan.tcl    Scan flop swap
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]

# ============================================================================
# Swap
# ============================================================================

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of its drive. The pins
# differ, so each flop is rebuilt under its own name on its own nets, with SE
# on scan_en. SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive flavour
  set twin [$db findMaster SDF${edge}x${drive}_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $plain_flops] flops swapped"

# ============================================================================
# Flops left off scan
# ============================================================================

# The kit has no scan flop with an asynchronous clear, so only the reset
# synchronizers may keep a plain flop, and their clear must come straight
# from a reset port.
set reset_ports {rst_n cfg_rst_n}
set reset_nets  [lmap port $reset_ports {[$block findBTerm $port] getNet}]

set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    continue
  }
  set clear [$inst findITerm RESETN]
  if {$clear eq "NULL" || [$clear getNet] ni $reset_nets} {
    error "[$inst getName] ([$master getName]) has no scan twin and is no reset synchronizer flop"
  }
  incr unscanned
}
puts "scan: $unscanned reset synchronizer flops left off scan"

# The open scan inputs leave every flop's SI untimed until the stitch stage,
# which checks the constraints again.
global_connect
require_supplies

puts [format "utilization: %.1f%% of the core" [core_utilization]]
write_checkpoint $::env(OUTPUT)
