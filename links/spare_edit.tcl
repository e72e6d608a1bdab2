# ============================================================================
# spare_edit.tcl    The mapped change wired onto the assigned spares
# ============================================================================

# Every edit is a change of connections: no cell is added, removed, resized
# or moved. Used spares leave their tie net, and unused spares keep it.
source [file join [file dirname [info script]] .. flow open.tcl]
source $::env(LINKS_ASSIGNMENT)

proc net_of {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match links_* $name]} {
      error "edit: net $name is not in the database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# An input port drives buffers alone, so a gate that reads the port is
# joined to the output of the port's buffer. Before the port buffers are
# placed, as at the scan stitch, the gate joins the port's net.
proc input_net_of {name} {
  set net [net_of $name]
  set port 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port 1
    }
  }
  if {!$port} {
    return $net
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {![llength $buffers]} {
    return $net
  }
  if {[llength $buffers] > 1} {
    error "edit: input port net $name drives [llength $buffers] buffers, not one"
  }
  return [lindex $buffers 0]
}

proc spare_of {name master} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "edit: no spare $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "edit: $name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

# A dont_touch cell or net refuses new connections, so the mark is lifted
# for the edit and put back on the same objects after it.
proc with_touch {objects script} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    lappend tie_nets $net
  }
}

set gates_used 0
set flops_used 0
set touched {}
set uses {}

# ============================================================================
# Gates
# ============================================================================

foreach entry $links_gates {
  lassign $entry name master pins
  set inst [spare_of $name $master]
  if {![$inst isDoNotTouch]} {
    error "edit: $name is not a dont_touch spare"
  }
  with_touch [concat [list $inst] $tie_nets] {
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {[$iterm isInputSignal] && ![string match spare_*_low [$old getName]]} {
          error "edit: $name/$pin is on [$old getName], not on its tie net"
        }
        if {[$iterm isOutputSignal]} {
          error "edit: the output of $name already drives [$old getName]"
        }
        lappend touched [$old getName]
        $iterm disconnect
      }
      if {[$iterm isInputSignal]} {
        set net [input_net_of $net_name]
      } else {
        set net [net_of $net_name]
      }
      $iterm connect $net
      lappend touched [$net getName]
    }
  }
  lappend uses [list $name gate [[[$inst findITerm Y] getNet] getName] -]
  incr gates_used
}

# ============================================================================
# Flops
# ============================================================================

# A used spare flop takes its register's data, and its clock pin moves to
# the leaf chosen for its register's clock. SI, SE and the output stay, so
# the flop keeps its chain place.
foreach entry $links_flops {
  lassign $entry name register data leaf
  set inst [spare_of $name SDFHx1_ASAP7_75t_L]
  set d [$inst findITerm D]
  if {![string match spare_*_low [[$d getNet] getName]]} {
    error "edit: $name/D is not on its tie net"
  }
  with_touch $tie_nets {
    lappend touched [[$d getNet] getName]
    $d disconnect
    $d connect [net_of $data]
  }
  set clock [$inst findITerm CLK]
  lappend touched [[$clock getNet] getName] $leaf
  $clock disconnect
  $clock connect [net_of $leaf]
  lappend touched $data
  lappend uses [list $name flop $register [lindex $entry 4]]
  incr flops_used
}

# ============================================================================
# Sinks and drivers
# ============================================================================

foreach entry $links_connections {
  lassign $entry inst_name pin from to
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $from} {
    error "edit: $inst_name/$pin is on [[$iterm getNet] getName], not on $from"
  }
  $iterm disconnect
  $iterm connect [net_of $to]
  lappend touched $from $to
}

# A net that the change drives anew loses its old driver, whose output is
# left open like a spare's.
foreach entry $links_cuts {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $net_name} {
    error "edit: $inst_name/$pin does not drive $net_name"
  }
  $iterm disconnect
  lappend touched $net_name
}

# ============================================================================
# Checks and records
# ============================================================================

# Every net of the change has one driver and at least one load, but for the
# old data nets of reconnected sinks: their logic stays in place, unread,
# because no cell may be removed.
set unread {}
foreach entry $links_connections {
  lappend unread [lindex $entry 2]
}
set touched [lsort -unique $touched]
set left_unread 0
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && $name ni $unread)} {
    error "edit: net $name has $drivers drivers and $loads loads"
  }
  if {$loads == 0} {
    incr left_unread
  }
}

# The stitched database of the CI lane is placed globally only, so its
# placement is checked where the start is a legal layout.
if {![info exists ::env(LINKS_GLOBAL_START)]} {
  check_placement
}
puts [format "edit: %d spare gates and %d spare flops used, %d nets touched, %d old data nets left unread" \
  $gates_used $flops_used [llength $touched] $left_unread]
set channel [open $::env(OUTPUT).uses w]
foreach use $uses {
  puts $channel $use
}
close $channel
set channel [open $::env(OUTPUT).touched w]
puts $channel [join $touched \n]
close $channel

write_checkpoint $::env(OUTPUT)
write_verilog $::env(OUTPUT).v
