# ============================================================================
# floorplan.tcl    Outline, macros and pins
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

require_constrained

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

source [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : [file join [file dirname [info script]] outline.tcl]}]

set site asap7sc7p5t
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "the frozen core of $core_width x $core_height um is not a whole number of sites and rows"
  }
}

# ============================================================================
# Utilization
# ============================================================================

# The scan stage turns every DFFHQN into the SDFH of the same drive, so the
# utilization counts the scan flops' area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2, macros %.0f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]
puts [format "utilization: %.1f%% of the frozen core with scan flops, band %.1f%% to %.1f%%" $utilization \
  [expr {$utilization_target - $utilization_margin}] [expr {$utilization_target + $utilization_margin}]]
if {abs($utilization - $utilization_target) > $utilization_margin} {
  error [format "utilization %.1f%% leaves the band of %.1f%% +- %.1f around the frozen outline" \
    $utilization $utilization_target $utilization_margin]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The rules stay in the database, so every later stage that adds cells only
# runs global_connect.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]

# ============================================================================
# Bin-store SRAMs
# ============================================================================

# Four facing pairs stand on the south core edge, pair k being SRAM k of both
# halves. SRAM k of half A is mirrored so that its pins, on the left edge of
# the LEF, face those of half B across the channel. Neighbouring pairs stand
# back to back, where neither has pins.
#
# A derivative on another outline sets its own channel in SRAM_CHANNEL.
set channel [expr {[info exists ::env(SRAM_CHANNEL)] ? $::env(SRAM_CHANNEL) : 10.0}]
set keepout 2.0

set bank_rams {}
set claim_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128    { lappend bank_rams  $inst }
    fakeregfile_128x64 { lappend claim_rams $inst }
  }
}
if {[llength $bank_rams] != 8 || [llength $claim_rams] != 2} {
  error "expected 8 bin-store and 2 claim SRAMs, found [llength $bank_rams] and [llength $claim_rams]"
}

set bank_master  [[lindex $bank_rams 0] getMaster]
set claim_master [[lindex $claim_rams 0] getMaster]
set bank_width   [expr {double([$bank_master getWidth]) / $dbu}]
set claim_width  [expr {double([$claim_master getWidth]) / $dbu}]
set claim_height [expr {double([$claim_master getHeight]) / $dbu}]
set pair_width   [expr {2 * $bank_width + $channel}]

# The pairs are centred between the west core edge and the claim SRAMs, so
# the binner and the claim logic get bands of equal width at the two ends.
set span       [expr {$core_right - $claim_width - $keepout - $core_left}]
set pairs_left [expr {$core_left + ($span - 4 * $pair_width) / 2}]
if {$pairs_left < $core_left + $keepout} {
  error "core is too narrow for four SRAM pairs and the claim SRAMs"
}

foreach inst $bank_rams {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {half\[([01])\].*sram\[([0-3])\]} $name -> half slot]} {
    error "no half and slot in the name of $name"
  }
  set pair_left [expr {$pairs_left + $slot * $pair_width}]
  if {$half == 0} {
    set x $pair_left
    set orientation MY
  } else {
    set x [expr {$pair_left + $bank_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
}

# ============================================================================
# Claim SRAMs
# ============================================================================

# Stacked on the east core edge with their pins facing west, next to the
# claim logic and the output queue. Claim SRAM p holds the bins whose phase
# LSB is p, so SRAM 0 is the lower one.

# The claim SRAM's LEF leaves M4 open for 76 nm behind its pins, up to the
# supply bars. Where an M3 or M5 track crosses a pin, the router enters it by a
# via whose M4 enclosure reaches the bars. The SRAMs are therefore moved west
# to where the pins lie clear of both layers' tracks and are entered along M4.
set pin_width [expr {round(0.024 * $dbu)}]
set near_tracks {}
set claim_left [expr {round(($core_right - $claim_width) * $dbu)}]
foreach name {M3 M5} {
  foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer $name]] getGridX] {
    if {abs($track - $claim_left) < 400} {
      lappend near_tracks $track
    }
  }
}

set best_clearance -1
foreach shift [lsearch -all [lrepeat 144 x] x] {
  set left [expr {$claim_left - $shift}]
  set clearance Inf
  foreach track $near_tracks {
    set distance [expr {max($left - $track, $track - $left - $pin_width, 0)}]
    set clearance [expr {min($clearance, $distance)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_left $left
  }
}
set claim_left [expr {double($best_left) / $dbu}]
puts [format "macros: claim SRAM pins %d nm clear of the M3 and M5 tracks" $best_clearance]

set row 0
foreach name [lsort -dictionary [lmap inst $claim_rams {$inst getName}]] {
  set y [expr {$core_bottom + $row * $claim_height}]
  place_macro -macro_name $name -location [list $claim_left $y] -orientation R0
  incr row
}

# ============================================================================
# Keep-outs
# ============================================================================

# The halo is recorded on each macro, and the tap stage cuts the rows by it.
# Global placement ignores both, so a placement blockage covers each macro
# with its halo as well.
set halo [expr {round($keepout * $dbu)}]
foreach inst [concat $bank_rams $claim_rams] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

require_legal_macros

# ============================================================================
# Pins
# ============================================================================

# Every signal pin stands where the pin plan puts it, each bus in index order
# at its group's pitch. The plan must name every signal port once, and no
# other. A derivative names its own plan in PIN_PLAN.
source [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : [file join [file dirname [info script]] pin_plan.tcl]}]

set planned {}
foreach pin [pin_plan_pins] {
  lassign $pin group port edge layer x y width height
  if {$port in $planned} {
    error "pin plan: $port is planned twice"
  }
  lappend planned $port
  if {[$block findBTerm $port] eq "NULL"} {
    error "pin plan: $port of group $group is no port of the design"
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $planned} {
    error "pin plan: port [$bterm getName] has no place in the plan"
  }
}
puts [format "pins: %d placed by the pin plan in %d groups" [llength $planned] [llength $pin_plan]]

# ============================================================================
# Checkpoint
# ============================================================================

puts [format "utilization: %.1f%% of the core, plain flops" [core_utilization]]
write_checkpoint $::env(OUTPUT)
