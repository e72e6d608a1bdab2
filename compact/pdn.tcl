# ============================================================================
# pdn.tcl    Power grid of the compact derivative
# ============================================================================

# The released grid (flow/pdn.tcl) with the mesh widened for the derivative's
# own bump coverage. On the smaller die VDD keeps 12 of its 15 bumps and VSS
# 8 whole ones, so the same power comes in through fewer points on 80% of the
# area. The M8 and M9 straps are 1.7 um wide in place of 1.6, on the same
# 5.4 um pitch for each net. Straps of 1 um and wider need 1.0 um between
# them over a long run, which the pitch then just holds.
source [file join [file dirname [info script]] .. flow open.tcl]

# ============================================================================
# Supply nets
# ============================================================================

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.700 -spacing 1.000 -pitch 5.40  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.700 -spacing 1.000 -pitch 5.40  -offset 2.000 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAMs
# ============================================================================

# As released: M5 straps of their own every 1.08 um over each SRAM's M4 bars.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# On this core the claim SRAMs, 8.36 um wide at the east edge, fall between
# the core's M7 straps, whose last pair stands 1.3 um west of them. In the
# first whole sign-off of the derivative their current ran west along M6 to
# that pair: they dropped 17.6 mV on VSS and 15.5 mV on VDD, against 9 mV for
# the cells beside them. Each claim SRAM therefore also gets M7 straps of its
# own every 2.72 um, joined to the M6 straps below and the M8 straps above.
define_pdn_grid -name claim -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid claim -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid claim -layer M7 -width 0.544 -spacing 0.816 -pitch 2.72 -offset 0.300
add_pdn_connect -grid claim -layers {M4 M5}
add_pdn_connect -grid claim -layers {M5 M6}
add_pdn_connect -grid claim -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid claim -layers {M7 M8}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS
require_supplies

write_checkpoint $::env(OUTPUT)
