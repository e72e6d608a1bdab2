# ============================================================================
# views_check.tcl    Abstract and timing models against the routed block
# ============================================================================

source [file join [file dirname [info script]] views_ports.tcl]

set tables      $::env(TABLES)
set modes       $::env(MODES)
set optimistic  $::env(OPTIMISTIC_PS)
set pessimistic $::env(PESSIMISTIC_PS)
set fast_ratio  $::env(FAST_RATIO)
set faults 0

# Every line of the result also goes to the report file.
set report [open $::env(REPORT) w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}

proc verdict {ok item detail {lines {}}} {
  global faults
  say [format "%-5s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  foreach line [lrange $lines 0 9] {
    say "      $line"
  }
  if {[llength $lines] > 10} {
    say "      and [expr {[llength $lines] - 10}] more"
  }
  if {!$ok} {
    incr faults
  }
}

proc read_text {file} {
  set input [open $file r]
  set text [read $input]
  close $input
  return $text
}

# ============================================================================
# Abstract against the DEF
# ============================================================================

# Shapes are compared as "LAYER X1 Y1 X2 Y2" in database units.
proc shape {layer x1 y1 x2 y2} {
  format "%s %d %d %d %d" $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

# {name {direction use shapes}} of the DEF's pins, with the die and the units
proc read_def_pins {file} {
  set input [open $file r]
  set units 0
  set die {}
  set entries {}
  set entry ""
  set inside 0
  while {[gets $input line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
        continue
      }
      if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
        set die [regexp -all -inline {\-?\d+} $points]
        continue
      }
      if {[regexp {^\s*PINS\s+\d+\s*;} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+PINS} $line]} {
      break
    }
    append entry " $line"
    if {[string match "*;*" $line]} {
      lappend entries $entry
      set entry ""
    }
  }
  close $input

  set pins {}
  foreach entry $entries {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $entry]]
    set name [lindex $tokens 1]
    set direction ""
    set use SIGNAL
    set ports {}
    set port {}
    for {set i 2} {$i < [llength $tokens]} {incr i} {
      switch -- [lindex $tokens $i] {
        DIRECTION {
          set direction [lindex $tokens [incr i]]
        }
        USE {
          set use [lindex $tokens [incr i]]
        }
        PORT {
          if {[dict size $port]} {
            lappend ports $port
          }
          set port {}
        }
        LAYER {
          set layer [lindex $tokens [incr i]]
          while {[lindex $tokens $i+1] ne "("} {
            incr i
          }
          lassign [lrange $tokens $i+1 $i+8] - x1 y1 - - x2 y2 -
          dict lappend port shapes [list $layer $x1 $y1 $x2 $y2]
          incr i 8
        }
        PLACED - FIXED - COVER {
          lassign [lrange $tokens $i+1 $i+5] - x y - orient
          dict set port at [list $x $y $orient]
          incr i 5
        }
        POLYGON - VIA {
          error "pin $name: [lindex $tokens $i] in the DEF is not read by this check"
        }
      }
    }
    if {[dict size $port]} {
      lappend ports $port
    }

    set shapes {}
    foreach port $ports {
      if {![dict exists $port at]} {
        error "pin $name has a shape without a placement"
      }
      lassign [dict get $port at] x y orient
      foreach box [dict get $port shapes] {
        lassign $box layer x1 y1 x2 y2
        set corners {}
        foreach {u v} [list $x1 $y1 $x2 $y2] {
          switch -- $orient {
            N  { lappend corners [expr {$x + $u}] [expr {$y + $v}] }
            S  { lappend corners [expr {$x - $u}] [expr {$y - $v}] }
            W  { lappend corners [expr {$x - $v}] [expr {$y + $u}] }
            E  { lappend corners [expr {$x + $v}] [expr {$y - $u}] }
            FN { lappend corners [expr {$x - $u}] [expr {$y + $v}] }
            FS { lappend corners [expr {$x + $u}] [expr {$y - $v}] }
            FW { lappend corners [expr {$x + $v}] [expr {$y + $u}] }
            FE { lappend corners [expr {$x - $v}] [expr {$y - $u}] }
            default { error "pin $name: orientation $orient" }
          }
        }
        lappend shapes [shape $layer {*}$corners]
      }
    }
    dict set pins $name [list $direction $use [lsort $shapes]]
  }
  return [list $units $die $pins]
}

# The macro's size and origin in microns, and its pins as in read_def_pins
proc read_lef_macro {file units} {
  regsub -all {#[^\n]*} [read_text $file] {} text
  set tokens [regexp -all -inline {\S+} [string map {; " ; "} $text]]
  set macro ""
  set size {}
  set origin {0 0}
  set pins {}
  set pin ""
  set layer ""
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    if {$macro eq ""} {
      if {$token eq "MACRO"} {
        set macro [lindex $tokens [incr i]]
      }
      continue
    }
    switch -- $token {
      SIZE {
        set size [list [lindex $tokens $i+1] [lindex $tokens $i+3]]
        incr i 3
      }
      ORIGIN {
        set origin [lrange $tokens $i+1 $i+2]
        incr i 2
      }
      PIN {
        set pin [lindex $tokens [incr i]]
        dict set pins $pin [list "" SIGNAL {}]
      }
      DIRECTION {
        if {$pin ne ""} {
          dict set pins $pin [lreplace [dict get $pins $pin] 0 0 [lindex $tokens [incr i]]]
        }
      }
      USE {
        if {$pin ne ""} {
          dict set pins $pin [lreplace [dict get $pins $pin] 1 1 [lindex $tokens [incr i]]]
        }
      }
      LAYER {
        set layer [lindex $tokens [incr i]]
      }
      RECT {
        if {[lindex $tokens $i+1] eq "MASK"} {
          incr i 2
        }
        if {$pin ne ""} {
          set box [lmap value [lrange $tokens $i+1 $i+4] { expr {round($value * $units)} }]
          set entry [dict get $pins $pin]
          dict set pins $pin [lreplace $entry 2 2 [concat [lindex $entry 2] [list [shape $layer {*}$box]]]]
        }
        incr i 4
      }
      POLYGON {
        if {$pin ne ""} {
          error "pin $pin: POLYGON in the LEF is not read by this check"
        }
      }
      OBS {
        set pin ""
      }
      END {
        if {[lindex $tokens $i+1] eq $pin} {
          set pin ""
        }
        if {[lindex $tokens $i+1] eq $macro} {
          break
        }
      }
    }
  }
  dict for {name entry} $pins {
    dict set pins $name [lreplace $entry 2 2 [lsort [lindex $entry 2]]]
  }
  return [list $macro $size $origin $pins]
}

lassign [read_def_pins $::env(DEF)] units die def_pins
lassign [read_lef_macro $::env(LEF) $units] macro size origin lef_pins

if {[llength $die] != 4} {
  verdict 0 "LEF size" "the DEF's die is no rectangle: $die"
} else {
  lassign $die x1 y1 x2 y2
  set die_size [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
  set ok [expr {[llength $size] == 2 && round([lindex $size 0] * $units) == $x2 - $x1
                && round([lindex $size 1] * $units) == $y2 - $y1
                && round(-[lindex $origin 0] * $units) == $x1 && round(-[lindex $origin 1] * $units) == $y1}]
  verdict $ok "LEF size" [format "%s by %s um with origin %s, the DEF's die is %.3f by %.3f um" \
    {*}$size $origin {*}$die_size]
}

verdict [expr {$macro eq $::env(DESIGN_NAME)}] "LEF macro" "named $macro"

set differences {}
dict for {name entry} $def_pins {
  if {![dict exists $lef_pins $name]} {
    lappend differences "$name is missing from the LEF"
    continue
  }
  lassign $entry direction use shapes
  lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
  if {$direction ne $lef_direction || $use ne $lef_use} {
    lappend differences "$name is $lef_direction $lef_use in the LEF, $direction $use in the DEF"
  }
  if {$shapes ne $lef_shapes} {
    lappend differences "$name has [llength $lef_shapes] shapes {[lindex $lef_shapes 0]} in the LEF,\
      [llength $shapes] {[lindex $shapes 0]} in the DEF"
  }
}
dict for {name entry} $lef_pins {
  if {![dict exists $def_pins $name]} {
    lappend differences "$name is in the LEF only"
  }
}
set layers [lsort -unique [lmap box [concat {*}[lmap entry [dict values $def_pins] { lindex $entry 2 }]] {
  lindex $box 0
}]]
verdict [expr {![llength $differences]}] "LEF pins" \
  "[dict size $lef_pins] pins against [dict size $def_pins] in the DEF, on [join $layers {, }]" $differences

# ============================================================================
# Liberty against the netlist
# ============================================================================

# The cell's bit ports with their direction, and the minimum period of each
# clock pin
proc read_liberty_cell {file} {
  set input [open $file r]
  set stack {}
  set types {}
  set cell ""
  set ports {}
  set periods {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name]} {
      lappend stack [dict create kind $kind name $name]
      continue
    }
    if {[regexp {^\s*\}} $line]} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      switch -- [dict get $group kind] {
        type {
          dict set types [dict get $group name] \
            [list [dict get $group bit_from] [dict get $group bit_to]]
        }
        cell {
          set cell [dict get $group name]
        }
        bus {
          if {[dict exists $group bus_type] && [dict exists $types [dict get $group bus_type]]} {
            lassign [dict get $types [dict get $group bus_type]] from to
            set step [expr {$from <= $to ? 1 : -1}]
            for {set bit $from} {$bit != $to + $step} {incr bit $step} {
              set name "[dict get $group name]\[$bit\]"
              if {![dict exists $ports $name]} {
                dict set ports $name [dict get $group direction]
              }
            }
          }
        }
        pin {
          set direction [expr {[dict exists $group direction] ? [dict get $group direction] : ""}]
          if {$direction eq "" && [dict get $parent kind] eq "bus" && [dict exists $parent direction]} {
            set direction [dict get $parent direction]
          }
          dict set ports [dict get $group name] $direction
        }
        rise_constraint {
          if {[dict exists $group values]} {
            set stack [lreplace $stack end end [dict set parent rise [dict get $group values]]]
          }
        }
        timing {
          if {[dict exists $group timing_type] && [dict get $group timing_type] eq "minimum_period"
              && [dict exists $group rise]} {
            dict set periods [dict get $parent name] [dict get $group rise]
          }
        }
      }
      continue
    }
    if {![llength $stack]} {
      continue
    }
    set top [lindex $stack end]
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> attribute value]} {
      dict set top $attribute [string trim $value]
    } elseif {[regexp {^\s*values\s*\(\s*"([^",]*)} $line -> value]} {
      dict set top values $value
    } else {
      continue
    }
    set stack [lreplace $stack end end $top]
  }
  close $input
  return [list $cell $ports $periods]
}

set netlist_bits [port_bits [netlist_ports $::env(NETLIST)]]
set periods {}
foreach {corner model} $::env(MODELS) {
  lassign [read_liberty_cell $model] cell lib_bits corner_periods
  dict set periods $corner $corner_periods
  set differences {}
  if {$cell ne $::env(DESIGN_NAME)} {
    lappend differences "the cell is named $cell"
  }
  dict for {bit direction} $netlist_bits {
    if {![dict exists $lib_bits $bit]} {
      lappend differences "$bit is missing"
    } elseif {[dict get $lib_bits $bit] ne $direction} {
      lappend differences "$bit is [dict get $lib_bits $bit], $direction in the netlist"
    }
  }
  dict for {bit direction} $lib_bits {
    if {![dict exists $netlist_bits $bit]} {
      lappend differences "$bit is not in the netlist"
    }
  }
  verdict [expr {![llength $differences]}] "Liberty ports [string toupper $corner]" \
    "[dict size $lib_bits] bits against [dict size $netlist_bits] in the netlist" $differences
}

# ============================================================================
# Model timing against the block
# ============================================================================

# {port/clock-pin {kind late early}} from a table of views_timing.tcl
proc read_table {file} {
  set rows {}
  foreach line [split [read_text $file] \n] {
    if {[llength $line] == 5} {
      lassign $line port pin kind late early
      dict set rows $port/$pin [list $kind $late $early]
    }
  }
  if {![dict size $rows]} {
    error "$file holds no timed port"
  }
  return $rows
}

# The error of a figure is positive where the model is pessimistic: a later
# setup, hold or late clock to output, or an earlier early clock to output.
set names {input {setup hold} output {"late clock to output" "early clock to output"}}
foreach {corner model} $::env(MODELS) {
  set model_rows [read_table $tables/model_$corner.txt]
  dict set models $corner $model_rows
  set timed {}
  foreach mode $modes {
    set block_rows [read_table $tables/block_${mode}_$corner.txt]
    set differences {}
    set worst {0.0 0.0}
    dict for {key row} $block_rows {
      dict set timed $key 1
      if {![dict exists $model_rows $key]} {
        lappend differences "$key has no arc in the model"
        continue
      }
      lassign $row kind block_late block_early
      lassign [dict get $model_rows $key] - model_late model_early
      set errors [list [expr {$model_late - $block_late}] \
                       [expr {$kind eq "input" ? $model_early - $block_early : $block_early - $model_early}]]
      foreach error $errors name [dict get $names $kind] model_value [list $model_late $model_early] \
              block_value [list $block_late $block_early] {
        set worst [list [expr {min([lindex $worst 0], $error)}] [expr {max([lindex $worst 1], $error)}]]
        if {$error < -$optimistic || $error > $pessimistic} {
          lappend differences [format "%s %s: model %.2f, block %.2f ps" $key $name $model_value $block_value]
        }
      }
    }
    verdict [expr {![llength $differences]}] "timing [string toupper $corner] $mode" \
      [format "%d arcs, model from %+.2f to %+.2f ps of the block (-%s to +%s allowed)" \
        [dict size $block_rows] {*}$worst $optimistic $pessimistic] $differences
  }

  # One model serves every mode, so each of its arcs must be timed in some
  # mode of the block.
  set differences {}
  dict for {key row} $model_rows {
    if {![dict exists $timed $key]} {
      lappend differences "$key has an arc in the model only"
    }
  }
  verdict [expr {![llength $differences]}] "model arcs [string toupper $corner]" \
    "[dict size $model_rows] arcs, each timed in the block in [join $modes { or }]" $differences
}

# ============================================================================
# Fast against slow
# ============================================================================

set differences {}
set outputs 0
dict for {key row} [dict get $models ff] {
  lassign $row kind fast_late fast_early
  if {$kind ne "output"} {
    continue
  }
  incr outputs
  if {![dict exists $models ss $key]} {
    lappend differences "$key has no arc in the SS model"
    continue
  }
  lassign [dict get $models ss $key] - slow_late slow_early
  if {$fast_late > $fast_ratio * $slow_late || $fast_early > $fast_ratio * $slow_early} {
    lappend differences [format "%s clock to output: FF %.2f and %.2f, SS %.2f and %.2f ps" \
      $key $fast_late $fast_early $slow_late $slow_early]
  }
}
dict for {pin fast} [dict get $periods ff] {
  if {![dict exists $periods ss $pin]} {
    lappend differences "$pin has no minimum period in the SS model"
  } elseif {$fast > $fast_ratio * [dict get $periods ss $pin]} {
    lappend differences [format "%s minimum period: FF %.2f, SS %.2f ps" $pin $fast [dict get $periods ss $pin]]
  }
}
if {![dict size [dict get $periods ff]]} {
  lappend differences "the FF model gives no minimum period"
}
verdict [expr {![llength $differences]}] "FF below SS" \
  "clock to output at $outputs outputs and minimum period of [dict size [dict get $periods ff]] clocks,\
   each at most [expr {round(100 * $fast_ratio)}]% of SS" $differences

close $report
exit [expr {$faults ? 1 : 0}]
