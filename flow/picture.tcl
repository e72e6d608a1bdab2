# ============================================================================
# picture.tcl    Placed cells of a stage, coloured by unit
# ============================================================================

read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ============================================================================
# Units
# ============================================================================

# In the order of the data flow. A cell belongs to the unit whose pattern
# matches its top-level instance. The group is one of the GUI's eight
# highlight colours, and the legend colour is how that group looks when
# drawn over the grey rows.
set units {
  {"binner and bin counts"  4  "#dc1414"  {u_binner u_bin_counts}}
  {"bin store logic"        7  "#3c50ff"  {u_bin_store}}
  {"seed reader"            1  "#dada16"  {u_seed_reader}}
  {"match lanes"            0  "#1ad31a"  {g_lane}}
  {"compare tree"           2  "#10e4e4"  {u_compare_tree}}
  {"claim table"            3  "#e010e0"  {u_claim_table}}
  {"link output"            5  "#1c8a1c"  {u_link_output}}
  {"control"                6  "#8c288c"  {u_cfg_port u_cfg_regs u_frame_ctrl u_*_reset* u_*_gate}}
}
set other_colour "#5e5e5e"

proc unit_of {name} {
  set top [lindex [split $name .] 0]
  regsub {\\?\[.*$} $top "" top
  set index 0
  foreach unit $::units {
    foreach pattern [lindex $unit 3] {
      if {[string match $pattern $top]} {
        return $index
      }
    }
    incr index
  }
  return -1
}

# ============================================================================
# Drawing
# ============================================================================

# Highlights, labels and display controls exist only while the GUI runs, so
# the drawing is done inside gui::show, which returns once it has run.
proc draw_picture {} {
  global block dbu die_width die_height units other_colour

  # Of all layers only M1 is drawn, with the power nets alone. Its rails run
  # along every row, so in grey they stand for the clock tree, repair
  # buffers, taps and fill, which are too small to draw one by one.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M1" color $other_colour
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Scale bar" visible false

  # Cells by unit
  set counts [lrepeat [llength $units] 0]
  set areas  [lrepeat [llength $units] 0.0]
  set other 0
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
      continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit < 0} {
      incr other
      continue
    }
    gui::highlight_inst [$inst getName] [lindex $units $unit 1]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lset counts $unit [expr {[lindex $counts $unit] + 1}]
    lset areas  $unit [expr {[lindex $areas $unit] + $area}]
  }
  foreach unit $units count $counts area $areas {
    puts [format "picture: %-22s %6d cells %8.1f um2" [lindex $unit 0] $count $area]
  }
  puts [format "picture: %-22s %6d cells" "other, fill included" $other]

  # SRAM names: A and B for the bin-store halves, C for the claim table
  foreach inst $srams {
    set name [$inst getName]
    set label [[$inst getMaster] getName]
    if {[regexp {g_half\\?\[(\d)\\?\].*g_sram\\?\[(\d)\\?\]} $name -> half slot]} {
      set label "[lindex {A B} $half]$slot"
    } elseif {[regexp {g_claim\\?\[(\d)\\?\]} $name -> part]} {
      set label "C$part"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -size 11 -color white $label
  }

  # Pin groups, marked at the middle of their span on the edge
  foreach {patterns text} {
    {seg_*}             "seg_*"
    {link_*}            "link_*"
    {scan_*}            "scan_*"
    {clk rst_n cfg_*}   "clk, rst_n, cfg_*"
  } {
    set low  {Inf Inf}
    set high {-Inf -Inf}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set box [$bterm getBBox]
          set low  [list [expr {min([lindex $low 0], [$box xMin])}] \
                         [expr {min([lindex $low 1], [$box yMin])}]]
          set high [list [expr {max([lindex $high 0], [$box xMax])}] \
                         [expr {max([lindex $high 1], [$box yMax])}]]
        }
      }
    }
    set x [expr {([lindex $low 0] + [lindex $high 0]) / 2.0 / $dbu}]
    set y [expr {([lindex $low 1] + [lindex $high 1]) / 2.0 / $dbu}]
    if {$x < 1} {
      add_label -position [list 0.5 $y] -anchor "left center" -size 11 -color white "$text \u25b6"
    } elseif {$x > $die_width - 1} {
      add_label -position [list [expr {$die_width - 0.5}] $y] -anchor "right center" -size 11 \
        -color white "\u25b6 $text"
    } else {
      add_label -position [list $x [expr {$die_height - 0.5}]] -anchor "top center" -size 9 \
        -color white "\u25bc $text"
    }
  }

  # Cells named in PICTURE_MARKED, one a line, get a white ring
  set marked 0
  if {[info exists ::env(PICTURE_MARKED)]} {
    set channel [open $::env(PICTURE_MARKED)]
    foreach name [split [string trim [read $channel]] "\n"] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "picture: no cell $name to mark"
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      add_label -position [list $x $y] -anchor center -size 9 -color white "\u25cb"
      incr marked
    }
    close $channel
    puts [format "picture: %-22s %6d cells marked" $::env(PICTURE_MARK_LABEL) $marked]
  }

  # Legend
  set columns 3
  set column_width [expr {$die_width / $columns}]
  set index 0
  foreach unit [concat $units [list [list "other cells and fill" -1 $other_colour {}]]] {
    set x [expr {($index % $columns) * $column_width + 1}]
    set y [expr {-6 - ($index / $columns) * 8}]
    add_label -position [list $x $y] -anchor "left center" -size 10 \
      -color [lindex $unit 2] "\u25a0 [lindex $unit 0]"
    incr index
  }
  set note "A0 to A3 and B0 to B3: bin-store SRAMs of halves A and B.  C0, C1: claim SRAMs."
  if {$marked} {
    append note "  \u25cb $::env(PICTURE_MARK_LABEL)"
  }
  add_label -position [list 1 [expr {-6 - ($index + $columns - 1) / $columns * 8}]] \
    -anchor "left center" -size 10 -color white $note

  save_image -width 800 -area [list -2 -38 [expr {$die_width + 2}] [expr {$die_height + 2}]] \
    $::env(PICTURE)
}

gui::show draw_picture false
