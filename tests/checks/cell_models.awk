# ============================================================================
# cell_models.awk    Kit cell models under a flavour, ports traced only
# ============================================================================

# The kit models only its regular-Vt cells. Each module is renamed to the
# flavour's cell, and tracing stops behind its port declarations, so that an
# activity file holds the pins that power analysis reads and none of the
# models' inner wires.

function rename(line) {
  while (match(line, /_ASAP7_75t_R([^A-Za-z0-9_]|$)/)) {
    line = substr(line, 1, RSTART + 10) flavour substr(line, RSTART + 12)
  }
  return line
}

/^module / {
  print rename($0)
  header = 1
  next
}

header && !/^[ \t]*(input|output)[ \t]/ {
  print "\t/* verilator tracing_off */"
  header = 0
  untraced = 1
}

/^endmodule/ && untraced {
  print "\t/* verilator tracing_on */"
  untraced = 0
}

{
  print rename($0)
}
