# ============================================================================
# cts.tcl    Clock tree, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder puts macros on a tree of their own, clocked well before the
# flops. The SRAM clock pins are taken off while the tree is built, and each
# is then driven from the register tree at the leaf level nearest to it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# ============================================================================
# Tree
# ============================================================================

# M5 has a third of the resistance of the platform's clock wire estimate.
set_wire_rc -clock -layer M5

# A derivative may add options of the tree builder in CTS_OPTIONS.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  {*}[expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]

# A net that reaches a register's clock pin. With SRAM_CLOCK_LEAVES set to
# registers, a net that feeds only clock gates is no leaf: on the compact
# outline the nearest such net to two bank SRAMs was the root gates' own,
# 180 ps ahead of the registers. The releases take every net without a
# buffer load, as before.
proc drives_register {net} {
  if {![info exists ::env(SRAM_CLOCK_LEAVES)] || $::env(SRAM_CLOCK_LEAVES) ne "registers"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The leaves under a clock net: nets behind the tree's buffers that reach a
# register's clock pin
proc clock_leaves {net} {
  set leaves {}
  set front [list $net]
  for {set level 0} {$level < 16 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      set buffered 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst getFirstOutput] getNet]
          set buffered 1
        }
      }
      if {!$buffered && [drives_register $net]} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

set halo [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
set sram_leaves 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance Inf
  foreach leaf [clock_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $root
    continue
  }

  # The SRAM gets a twin of the leaf's driver on the same input net, placed
  # at its clock pin. Hung on the leaf itself, its pin and wire slowed the
  # leaf's edges to 160 ps.
  set driver [[$best getFirstOutput] getInst]
  incr sram_leaves
  set twin [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer_$sram_leaves]
  set net [odb::dbNet_create $block sram_clock_$sram_leaves]
  $net setSigType CLOCK
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal]} {
      [$twin findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    } elseif {[$pin isOutputSignal]} {
      [$twin findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  $iterm connect $net

  set macro [[$iterm getInst] getBBox]
  set side [expr {abs($x - [$macro xMin]) < abs($x - [$macro xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro xMin] - $halo - [[$driver getMaster] getWidth] : [$macro xMax] + $halo}]
  $twin setLocation $edge $y
  $twin setPlacementStatus PLACED
}

# ============================================================================
# Repair behind the tree
# ============================================================================

# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement

global_connect
require_supplies
require_legal_macros
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1 \
  > $reports/cts_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 1 \
  >> $reports/cts_endpoints.rpt
report_worst_slack -max -digits 1 > $reports/cts_summary.rpt
report_worst_slack -min -digits 1 >> $reports/cts_summary.rpt
report_tns -digits 1 >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
