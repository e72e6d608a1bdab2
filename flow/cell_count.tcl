# ============================================================================
# cell_count.tcl    Cells and area of a netlist by unit
# ============================================================================

# tclsh flow/cell_count.tcl NETLIST LEF..
set lefs [lassign $argv netlist]

# ============================================================================
# Cell sizes
# ============================================================================

foreach file $lefs {
  set channel [open $file]
  set macro ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set area($macro) [expr {$width * $height}]
      set macro ""
    }
  }
  close $channel
}

# ============================================================================
# Count
# ============================================================================

# A unit is the top-level instance that a flattened name begins with; the
# lanes count together. Cells of the top itself count as top.
set cells     {}
set instances {}
set areas     {}

set channel [open $netlist]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  if {![info exists area($cell)]} {
    error "no LEF size for $cell"
  }
  set instance [lindex [split $name .] 0]
  set unit $instance
  if {$unit eq $name} {
    set unit top
    set instance top
  }
  regsub {\[\d+\]$} $unit {[*]} unit
  if {[string match fake* $cell]} {
    set unit "SRAM macros"
    set instance $name
  }
  if {![dict exists $cells $unit]} {
    dict set cells $unit 0
    dict set instances $unit {}
    dict set areas $unit 0.0
  }
  dict incr cells $unit
  dict lappend instances $unit $instance
  dict set areas $unit [expr {[dict get $areas $unit] + $area($cell)}]
}
close $channel

# ============================================================================
# Table
# ============================================================================

set rows {}
set total_cells 0
set total_area 0.0
dict for {unit count} $cells {
  lappend rows [list $unit [llength [lsort -unique [dict get $instances $unit]]] $count [dict get $areas $unit]]
  incr total_cells $count
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
set rule "======================  =========  ========  ==========="
puts $rule
puts [format "%-22s  %9s  %8s  %11s" Unit Instances Cells "Area (um2)"]
puts $rule
foreach row [lsort -integer -decreasing -index 2 $rows] {
  lassign $row unit copies count unit_area
  puts [format "%-22s  %9d  %8d  %11.1f" $unit $copies $count $unit_area]
}
puts $rule
puts [format "%-22s  %9s  %8d  %11.1f" total "" $total_cells $total_area]
puts $rule
