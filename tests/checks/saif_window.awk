# ============================================================================
# saif_window.awk    Activity file cut to its dump window
# ============================================================================

# The simulator counts the time before $dumpvars into each net's T0 and into
# DURATION, while toggles are counted from $dumpvars on. Both lose the time
# before the window, so that duty and toggle rate are those of the window.

/^\(DURATION / {
  sub(/[0-9]+/, $2 - from)
}

match($0, /\(T0 [0-9]+\)/) {
  low = substr($0, RSTART + 4, RLENGTH - 5) - from
  if (low < 0) {
    low = 0
  }
  $0 = substr($0, 1, RSTART - 1) "(T0 " low ")" substr($0, RSTART + RLENGTH)
}

{
  print
}
