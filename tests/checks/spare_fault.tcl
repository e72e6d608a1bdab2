# ============================================================================
# spare_fault.tcl    A copy of a layout with two spare cells wrongly left
# ============================================================================
#
# Reads CHECKED_DB and writes FAULT_DB, in which spare_0_nand2_0 drives the
# link_valid port's net as a wrongly used spare would, and spare_1_inv_0 has
# lost its dont_touch. The spare check must fail on both.

read_db $::env(CHECKED_DB)
set block [ord::get_db_block]

set gate [$block findInst spare_0_nand2_0]
set inverter [$block findInst spare_1_inv_0]
set port [$block findBTerm link_valid]
if {$gate eq "NULL" || $inverter eq "NULL" || $port eq "NULL"} {
  puts "FAIL  the layout has no spare_0_nand2_0, spare_1_inv_0 or link_valid"
  exit 1
}
$gate setDoNotTouch 0
[$gate findITerm Y] connect [$port getNet]
$gate setDoNotTouch 1
$inverter setDoNotTouch 0
write_db $::env(FAULT_DB)
puts "fault: spare_0_nand2_0/Y on [[$port getNet] getName], spare_1_inv_0 free"
exit 0
