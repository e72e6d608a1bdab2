# ============================================================================
# pin_plan.tcl    Signal pins of the compact derivative
# ============================================================================

# The released plan (flow/pin_plan.tcl), with each group on its edge, in its
# order and at its pitch, moved along the edge by a whole number of tracks
# only where the smaller die needs it. The M4 and M5 track pitch is 0.048 um.
#
# - segments (west): the released group reaches y = 155.052 um, above the
#   die. It moves south by 143 tracks (6.864 um), the fewest that bring its
#   last pin within the core's height (at most 148.230 - 0.012 um), so that
#   every pin stands beside the rows. It now runs from 91.164 to 148.188 um.
# - scan_in, scan_en, scan_out, root, config (north): the clock and reset
#   pins stand at the middle of the north edge, at x = 116.748 um on the
#   released die and at 104.652 um on this one. The five groups move west
#   together by 252 tracks (12.096 um), which keeps their spacing.
# - links (east): the group runs from 100.044 to 123.564 um and fits.
source [file join [file dirname [info script]] .. flow pin_plan.tcl]

set pin_track 0.048
set pin_moves {segments -143 scan_in -252 scan_en -252 scan_out -252 root -252 config -252 links 0}

set moved {}
foreach row $pin_plan {
  lassign $row group edge layer first pitch ports
  if {![dict exists $pin_moves $group]} {
    error "pin plan: no move given for group $group"
  }
  set first [format %.3f [expr {$first + [dict get $pin_moves $group] * $pin_track}]]
  lappend moved [list $group $edge $layer $first $pitch $ports]
}
set pin_plan $moved
unset moved
