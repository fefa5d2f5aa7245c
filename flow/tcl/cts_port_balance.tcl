# Port register balance after the tree
#
# Sign-off holds every register on a port path within 5% of the period of the mean register arrival, at every
# corner. In dar_desc the long inner clock nets of the table branch are split after the tree builder has
# balanced it (cts_leaves.tcl), and the leaves under the split buffers then come early. This step measures, at
# the slow corner on the placement estimate, the mean arrival of the port registers on each leaf net, and puts
# delay cells (CTS_DELAY_CELL) ahead of each leaf buffer whose port registers arrive more than
# CTS_PORT_TOLERANCE ps before the mean of all registers, one cell a round, until the leaf is within half that
# tolerance or a cell would take it past the mean. A late leaf is only reported: a delay cell cannot hasten it.
source [file dirname [info script]]/clock_tools.tcl
set block [ord::get_db_block]
set tolerance $::env(CTS_PORT_TOLERANCE)

# Registers on port paths: those that an input reaches, and those that reach an output, through logic alone
# The clock, the scan ports and the test mode are left out: sign-off times scan in the shift mode, where the
# port registers are the chains' ends.
proc balance_stops {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc balance_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set front {}
  set back {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[$bterm getName] eq $::env(CTS_ROOT_PORT) || [regexp {^(scan_|test_)} [$bterm getName]]} {
        continue
      }
      lappend front $net
    } else {
      lappend back $net
    }
  }

  # Forward from the inputs to the registers' data pins
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen f[$net getId]]} {
      continue
    }
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[balance_stops $inst]} {
        if {![[$inst getMaster] isBlock]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      }
    }
  }

  # Back from the outputs to the registers that drive them
  while {[llength $back]} {
    set net [lindex $back end]
    set back [lrange $back 0 end-1]
    if {[dict exists $seen b[$net getId]]} {
      continue
    }
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[balance_stops $inst]} {
        if {![[$inst getMaster] isBlock]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND CLOCK}} {
          lappend back [$in getNet]
        }
      }
    }
  }
  return $found
}

set port_regs [balance_port_registers]
puts "cts: [dict size $port_regs] registers on port paths"

# Mean slow arrival (ps) of all registers, and of the port registers on each leaf net
proc balance_measure {port_pins} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $::env(CTS_ROOT_PORT)] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set leaves [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $port_pins [[$iterm getInst] getName]]} {
      continue
    }
    set net [$iterm getNet]
    dict lappend leaves [$net getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  set result [dict create]
  dict for {net times} $leaves {
    dict set result $net [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return [list $mean $result]
}

# The leaf buffer that drives a net, and the net that feeds it
proc balance_leaf_buffer {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set driver [clock_net_driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [$driver getInst]
}

lassign [balance_measure $port_regs] mean leaves
puts [format "cts: port registers against the mean register arrival of %.1f ps at the slow corner" $mean]
dict for {net figures} $leaves {
  lassign $figures leaf_mean low high count
  if {$low < $mean - $tolerance || $high > $mean + $tolerance} {
    puts [format "cts:   %s: %d port registers, %.1f to %.1f ps (mean %+.1f)" $net $count $low $high \
      [expr {$leaf_mean - $mean}]]
  }
}

set padded 0
set step 15.0
for {set round 1} {$round <= 6} {incr round} {
  set early {}
  dict for {net figures} $leaves {
    lassign $figures leaf_mean low high count
    if {$low < $mean - $tolerance && $leaf_mean + $step < $mean + $tolerance / 2.0} {
      lappend early $net
    }
  }
  if {![llength $early]} {
    break
  }
  foreach net_name $early {
    set leaf [balance_leaf_buffer $net_name]
    if {$leaf eq {}} {
      puts "cts:   $net_name has no leaf buffer to pad"
      continue
    }
    set input [$leaf findITerm A]
    set feed [$input getNet]
    lassign [clock_location $input] x y
    clock_insert_buffer $feed $::env(CTS_DELAY_CELL) "clkbuf_port_[incr padded]" [expr {$x - 1.0}] $y \
      [list $input]
  }
  set before $mean
  lassign [balance_measure $port_regs] mean leaves
  puts [format "cts: round %d padded %d leaves, mean register arrival %.1f ps" $round [llength $early] $mean]
}

set worst 0.0
dict for {net figures} $leaves {
  lassign $figures leaf_mean low high count
  set worst [expr {max($worst, $mean - $low, $high - $mean)}]
}
puts [format "cts: %d port delay cells, port registers within %.1f ps of the mean %.1f ps at the slow corner" \
  $padded $worst $mean]
