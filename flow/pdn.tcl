# ============================================================================
# pdn.tcl    Power grid from the rails to the M9 mesh
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# ============================================================================
# Supply nets
# ============================================================================

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2 under every row, M5 and M6 straps over the cells and the
# SRAMs, M7 straps to climb to the mesh, and the M8 and M9 mesh. The M9
# straps are the block's supply pins.
#
# Fed from bumps 50 um apart, M7 straps 21.6 um apart left the claim SRAMs
# without one, and a mesh of 10.8 um dropped 4.9% on VSS. M7 at 10.8 um and
# the mesh at 5.4 um bring the drop to 2%.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.40  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.40  -offset 2.000 \
  -extend_to_boundary

# pdngen's default arrays break the V6 and V8 spacing rules, so those two
# connections get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAMs
# ============================================================================

# The SRAMs' supply pins are M4 bars across the whole macro. With only the
# core grid's M5 straps over it, a claim SRAM met one strap of each net,
# which dropped 21 mV. Each SRAM therefore gets M5 straps of its own every
# 1.08 um, joined to its bars and to the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS
require_supplies

write_checkpoint $::env(OUTPUT)
