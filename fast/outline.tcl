# ============================================================================
# outline.tcl    Outline and utilization band of the 1.2 GHz grade
# ============================================================================

source [file join [file dirname [info script]] .. compact outline.tcl]

# Starting utilization with scan flops and SRAMs, as the first floorplan at
# 833 ps found it (67.5%). The ceiling at the start is 69.5%.
set utilization_target 67.5
set utilization_margin 2.0
