# ============================================================================
# outline.tcl    Outline of the compact derivative
# ============================================================================

# A 1.4:1 rectangle at least 20% below the released block's 39,150 um2, here
# 31,250.7 um2 (20.2% smaller). The core keeps the released margin and is a
# whole number of sites (3,836) and rows (545). The bump rows of the ASIC,
# taken from the die's origin, then leave 12 VDD bumps wholly on the block
# and 8 VSS bumps, with the lowest points of the third VSS row.
#
# The outline is frozen at the derivative's first clean floorplan.
set die_width   209.304
set die_height  149.310
set core_margin 1.080

# Starting utilization, with scan flops and SRAMs, as the first floorplan
# found it (67.4%)
set utilization_target 67.4
set utilization_margin 2.0
