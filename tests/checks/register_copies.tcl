# ============================================================================
# register_copies.tcl    Cloned registers against the clone list
# ============================================================================

package require json

lassign $argv reference netlist clone_list groups_file

set faults 0
proc verdict {ok text} {
  global faults
  puts [format "%-5s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr faults
  }
}

# ============================================================================
# Registers of the final netlist
# ============================================================================

# Synthesis keeps each register's RTL name and adds the kind of its cell
# (u_seed_reader.seed_word[0]$_DFFE_PP_).
array set instance_of {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(SDF|DFF|DLL|DHL)\S*\s+\\?(\S+)\s*\(} $line -> kind name]} {
    continue
  }
  regsub {\$_[A-Z0-9_]+$} $name {} register
  set instance_of($register) $name
}
close $channel

# A copy that synthesis or repair adds takes the name of its source and a
# suffix. An RTL register of such a name without a source is no copy.
set suffixed {}
foreach register [lsort -dictionary [array names instance_of]] {
  if {[regexp {^(.*)_(copy|clone|split|dup)[0-9]*$} $register -> source] && [info exists instance_of($source)]} {
    dict lappend suffixed $source $register
  }
}
if {![array size instance_of]} {
  puts "FAIL  no registers in $netlist"
  exit 1
}

# ============================================================================
# Registers of the RTL with equal inputs
# ============================================================================

set channel [open $reference]
set design [lindex [dict values [dict get [json::json2dict [read $channel]] modules]] 0]
close $channel
set cells [dict get $design cells]

array set driver {}
dict for {cell body} $cells {
  dict for {port bits} [dict get $body connections] {
    if {[dict get $body port_directions $port] eq "output"} {
      set index 0
      foreach bit $bits {
        set driver($bit) [list $cell $port $index]
        incr index
      }
    }
  }
}

# The reference counts every bus from 0. The netlist keeps the RTL's
# indexes, so each bus takes the lowest index of its registers there.
array set lowest {}
foreach register [array names instance_of] {
  if {[regexp {^(.*)\[([0-9]+)\]$} $register -> bus index]
      && (![info exists lowest($bus)] || $index < $lowest($bus))} {
    set lowest($bus) $index
  }
}
array set names {}
dict for {name body} [dict get $design netnames] {
  set bits [dict get $body bits]
  if {[llength $bits] == 1 && ![info exists lowest($name)]} {
    lappend names([lindex $bits 0]) $name
    continue
  }
  set index [expr {[info exists lowest($name)] ? $lowest($name) : 0}]
  foreach bit $bits {
    lappend names($bit) "$name\[$index\]"
    incr index
  }
}

# What a register loads, through the multiplexers of its enable and reset,
# with its own output written as Q and every other register bit as the first
# bit of its group. Copies of one register give the same string.
array set canonical {}
proc leaf {bit} {
  global canonical
  expr {[info exists canonical($bit)] ? $canonical($bit) : $bit}
}

proc load_function {bit self depth} {
  global driver cells
  if {$bit eq $self} {
    return Q
  }
  if {$depth == 0 || ![info exists driver($bit)]} {
    return [leaf $bit]
  }
  lassign $driver($bit) cell port index
  set body [dict get $cells $cell]
  if {[dict get $body type] ne "\$mux"} {
    return [leaf $bit]
  }
  set select [leaf [lindex [dict get $body connections S] 0]]
  set low  [lindex [dict get $body connections A] $index]
  set high [lindex [dict get $body connections B] $index]
  incr depth -1
  set high [load_function $high $self $depth]
  set low  [load_function $low $self $depth]
  if {$high eq $low} {
    return $high
  }
  return "($select ? $high : $low)"
}

# Registers that load copies are copies too, so the groups are formed again
# with each group's bits as one until no group grows.
for {set pass 0} {$pass < 32} {incr pass} {
  array unset members
  dict for {cell body} $cells {
    set type [dict get $body type]
    if {$type ni {$dff $adff}} {
      continue
    }
    set connections [dict get $body connections]
    set parameters [dict get $body parameters]
    set common [list $type [dict get $parameters CLK_POLARITY] [leaf [dict get $connections CLK]]]
    if {$type eq "\$adff"} {
      lappend common [dict get $parameters ARST_POLARITY] [leaf [dict get $connections ARST]]
      set reset_value [dict get $parameters ARST_VALUE]
    }
    set index 0
    foreach q [dict get $connections Q] d [dict get $connections D] {
      set key [list {*}$common [load_function $d $q 4]]
      if {$type eq "\$adff"} {
        lappend key [string index $reset_value end-$index]
      }
      lappend members($key) $q
      incr index
    }
  }
  set grown 0
  foreach key [array names members] {
    if {[llength $members($key)] < 2} {
      continue
    }
    set first [tcl::mathfunc::min {*}[lmap bit $members($key) {leaf $bit}]]
    foreach bit $members($key) {
      if {[leaf $bit] != $first} {
        set canonical($bit) $first
        set grown 1
      }
    }
  }
  if {!$grown} {
    break
  }
}

# Each bit is named after the netlist register that holds it.
set copies {}
set unnamed {}
foreach key [array names members] {
  if {[llength $members($key)] < 2} {
    continue
  }
  set group {}
  foreach bit $members($key) {
    set found ""
    foreach name $names($bit) {
      if {[info exists instance_of($name)]} {
        set found $name
        break
      }
    }
    if {$found eq ""} {
      lappend unnamed [lindex $names($bit) 0]
    } else {
      lappend group $found
    }
  }
  if {[llength $group] > 1} {
    lappend copies [lsort -dictionary $group]
  }
}
verdict [expr {![llength $unnamed]}] "every RTL copy is a register of the netlist [lrange $unnamed 0 4]"

# ============================================================================
# Clone list
# ============================================================================

# The first table of the clone list has a row for each cloned register: its
# copies, one literal each, as a register or a range of bits of equal width
# (``u.q[63:0]``). Bit i of every copy forms one group.
set channel [open $clone_list]
set lines [split [read $channel] \n]
close $channel

set rows {}
set borders 0
foreach line $lines {
  if {[regexp {^=+( +=+)+\s*$} $line]} {
    incr borders
    if {$borders == 3} {
      break
    }
    continue
  }
  if {$borders != 2} {
    continue
  }
  set found {}
  foreach {-> literal} [regexp -all -inline {``([^`]+)``} $line] {
    lappend found $literal
  }
  if {[regexp {^\S} $line]} {
    lappend rows $found
  } elseif {[llength $rows]} {
    lset rows end [concat [lindex $rows end] $found]
  }
}

set listed {}
set in_order {}
foreach row $rows {
  if {[llength $row] < 2} {
    verdict 0 "clone list: a row with fewer than two copies ($row)"
    continue
  }
  set ranges {}
  foreach literal $row {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $literal -> name high low]} {
      lappend ranges [list "$name\[%d\]" $low [expr {$high - $low + 1}]]
    } else {
      lappend ranges [list $literal 0 1]
    }
  }
  set width [lindex $ranges 0 2]
  if {[llength [lsort -unique [lmap range $ranges {lindex $range 2}]]] != 1} {
    verdict 0 "clone list: copies of unequal width ($row)"
    continue
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    set group {}
    foreach range $ranges {
      lassign $range pattern low
      lappend group [expr {[string match *%d* $pattern] ? [format $pattern [expr {$low + $bit}]] : $pattern}]
    }
    lappend in_order [list [lindex $row 0] $group]
  }
}

# A row may add a register to the groups of an earlier row, as a register
# that loads one bit of a copied word. Groups that share a register are one.
set merged {}
foreach entry $in_order {
  lassign $entry row group
  set joined 0
  for {set index 0} {$index < [llength $merged] && !$joined} {incr index} {
    lassign [lindex $merged $index] first known
    foreach register $group {
      if {$register in $known} {
        set joined 1
      }
    }
    if {$joined} {
      foreach register $group {
        if {$register ni $known} {
          lappend known $register
        }
      }
      lset merged $index [list $first $known]
    }
  }
  if {!$joined} {
    lappend merged $entry
  }
}
set in_order $merged
set listed [lmap entry $in_order {lsort -dictionary [lindex $entry 1]}]
verdict [expr {[llength $listed] > 0}] "clone list: [llength $rows] rows, [llength $listed] groups of copies"

# ============================================================================
# Comparison
# ============================================================================

set rtl_groups [llength $copies]
dict for {source registers} $suffixed {
  lappend copies [lsort -dictionary [list $source {*}$registers]]
}
set missing {}
foreach group $copies {
  if {$group ni $listed} {
    lappend missing $group
  }
}
set absent {}
foreach group $listed {
  if {$group ni $copies} {
    lappend absent $group
  }
}
verdict [expr {![llength $missing]}] "$rtl_groups groups of RTL copies and [dict size $suffixed]\
  suffixed copies in the netlist, [llength $missing] not in the clone list [lrange $missing 0 2]"
verdict [expr {![llength $absent]}] "[llength $absent] listed groups that the netlist does not hold [lrange $absent 0 2]"

# Each listed group that the netlist holds, under its row, copy 0 first,
# for the timing experiment
set channel [open $groups_file w]
foreach entry $in_order {
  lassign $entry row group
  if {[lsort -dictionary $group] ni $copies} {
    continue
  }
  set instances {}
  foreach register $group {
    lappend instances [string map {[ \\[ ] \\]} $instance_of($register)]
  }
  puts $channel [list $row {*}$instances]
}
close $channel

exit [expr {$faults ? 1 : 0}]
