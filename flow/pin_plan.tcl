# ============================================================================
# pin_plan.tcl    Signal pins of the block, by interface
# ============================================================================

# The plan is plain Tcl, so that the floorplan places the pins by it and the
# views' check reads the abstract against it. It needs the die of
# outline.tcl.
#
# Each group takes a stretch of one edge, facing the unit that it serves:
# the segments face the binner on the west edge, the links the output queue
# on the east edge above the claim SRAMs, and the control port the register
# bank on the north edge, east of the clock root. The clocks and resets stand
# together at the clock root in the middle of the north edge, and scan_in,
# scan_en and scan_out stand west of it, each as one group.
#
# A row gives the group, its edge, its layer, the centre of its first pin
# along the edge in um (from the south on the west and east edges, from the
# west on the north edge), the pitch in um, and its ports in that order. A
# bus is written NAME[FIRST:LAST] and runs in index order from bit FIRST.
# Every centre lies on a track of the layer: M4 tracks lie at
# y = 0.012 + 0.048 k um, M5 tracks at x = 0.012 + 0.048 k um, and every
# pitch is a whole number of tracks.
set pin_plan {
  {segments west  M4  98.028 0.864 {seg_data[0:63] seg_eof seg_valid seg_ready}}
  {links    east  M4 100.044 0.480 {link_data[0:47] link_valid link_ready}}
  {scan_in  north M5  88.332 0.576 {scan_in[0:15]}}
  {scan_en  north M5  98.124 0.576 {scan_en}}
  {scan_out north M5 100.044 0.576 {scan_out[0:15]}}
  {root     north M5 116.748 0.960 {clk rst_n cfg_clk cfg_rst_n}}
  {config   north M5 121.548 0.576 {cfg_req cfg_we cfg_ack cfg_addr[0:11] cfg_wdata[0:31] cfg_rdata[0:31]}}
}

# Every pin is a bar of 84 by 24 nm that touches the die edge.
set pin_depth 0.084
set pin_width 0.024

# The ports of a row, a bus expanded into its bits in order
proc pin_plan_ports {ports} {
  set expanded {}
  foreach entry $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend expanded "$bus\[$bit\]"
      }
    } else {
      lappend expanded $entry
    }
  }
  return $expanded
}

# {group port edge layer x y width height} of every pin, the centre and
# size in um
proc pin_plan_pins {} {
  global pin_plan pin_depth pin_width die_width die_height
  set pins {}
  foreach row $pin_plan {
    lassign $row group edge layer first pitch ports
    set offset $first
    foreach port [pin_plan_ports $ports] {
      switch $edge {
        west  { set centre [list [expr {$pin_depth / 2}] $offset]; set size [list $pin_depth $pin_width] }
        east  { set centre [list [expr {$die_width - $pin_depth / 2}] $offset]; set size [list $pin_depth $pin_width] }
        north { set centre [list $offset [expr {$die_height - $pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
        south { set centre [list $offset [expr {$pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
        default { error "pin plan: group $group has no edge $edge" }
      }
      lappend pins [list $group $port $edge $layer {*}$centre {*}$size]
      set offset [expr {$offset + $pitch}]
    }
  }
  return $pins
}

# The span of a group along its edge, first and last centre in um
proc pin_plan_span {row} {
  lassign $row group edge layer first pitch ports
  set count [llength [pin_plan_ports $ports]]
  list $first [expr {$first + ($count - 1) * $pitch}]
}
