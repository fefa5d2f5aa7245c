# Gated SRAM clocks after the tree (lowpower state), then the released steps (CTS_GATED_NEXT)
#
# cts_prepare_gated.tcl took the clock gate in front of each SRAM off the tree. Each SRAM's goal is the arrival
# that the released step (cts_repair.tcl) would give it: on the leaf net of the nearest register that no clock
# gate drives, when that register is within CTS_SRAM_REACH, or else behind a buffer of its own fed two levels
# above that leaf. The goal is measured on the tree itself, with the SRAM pin hung so for the time of the
# measure. A far SRAM keeps that buffer, in front of its gate. The gate's size (CTS_GATED_SIZES) and the net of
# that leaf's path to the root where the gate or its buffer hangs are those that bring the SRAM's arrival nearest
# the goal at both corners. An ICGx1 drives the SRAM's 25 fF clock pin about 100 ps slower than the released
# buffer does. The gate's threshold voltage is then trimmed where that brings both corners nearer. The report
# names each SRAM with its goal and its arrival (cts_gated.txt).
source [file dirname [info script]]/clock_tools.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

proc gated_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# 1 when the net hangs below the clock port through buffers and inverters only
proc gated_ungated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [gated_driver $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The nets from a leaf up to the root, through buffers only
proc gated_path_up {net} {
  set path [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [gated_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend path $net
  }
  return $path
}

# Registers on ungated leaves, with their places
set leaves [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $leaves $net]} {
    dict set leaves $net [gated_ungated_leaf $net]
  }
  if {[dict get $leaves $net]} {
    lassign [$inst getLocation] x y
    lappend flops $x $y $net
  }
}

proc gated_arrival {pin_name} {
  estimate_parasitics -placement
  set arrival [clock_pin_arrival $pin_name]
  if {![dict exists $arrival slow] || ![dict exists $arrival fast]} {
    utl::error FLOW 942 "no clock arrival at $pin_name"
  }
  return [list [dict get $arrival slow] [dict get $arrival fast]]
}

# Clock arrival at the driver of each net, from one timing update
proc gated_net_arrivals {nets} {
  estimate_parasitics -placement
  set result {}
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq ""} {
      set driver [[lindex [$net getBTerms] 0] getName]
    }
    set arrival [clock_pin_arrival $driver]
    lappend result [list [dict get $arrival slow] [dict get $arrival fast]]
  }
  return $result
}

set clock_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set tolerance $::env(CTS_GATED_TOLERANCE)
set lines {}
set worst 0.0
set far {}
foreach pair $::flow_gated_srams {
  lassign $pair sram_clk gate_clk
  set sram [$sram_clk getInst]
  set gate [$gate_clk getInst]
  set gated_net [$sram_clk getNet]
  set pin_name "[$sram getName]/clk"
  lassign [$sram_clk getAvgXY] found x y

  # The nearest ungated register's leaf
  set best ""
  set best_distance 1e12
  foreach {flop_x flop_y net} $flops {
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLOW 943 "no ungated register near [$sram getName]"
  }
  set path [gated_path_up $best]
  set parent [lindex $path [expr {min(2, [llength $path] - 1)}]]

  # The goal: the SRAM hung as the released step hangs it, for the time of the measure
  $sram_clk disconnect
  set box [$sram getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  if {$best_distance <= $::env(CTS_SRAM_REACH) * $dbu} {
    set how "on the leaf [$best getName]"
    $sram_clk connect $best
    lassign [gated_arrival $pin_name] goal_slow goal_fast
    $sram_clk disconnect
  } else {
    set how "behind a buffer on [$parent getName]"
    set buffer [odb::dbInst_create $block $clock_buffer gated_goal_buffer]
    set net [odb::dbNet_create $block gated_goal_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $sram_clk connect $net
    $buffer setLocation [expr {$x + $side * 4 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    lassign [gated_arrival $pin_name] goal_slow goal_fast
    $sram_clk disconnect
  }
  $sram_clk connect $gated_net

  # Keep the released buffer in front of a far SRAM's gate, so that the long clock wire has the same driver.
  # Without it, the first lowpower dar_desc had its gates hung near the root over unbuffered wires, and at global
  # route the hold repair left u_store2's inputs up to 24.7 ps short at FF (RSZ-0064).
  if {$best_distance <= $::env(CTS_SRAM_REACH) * $dbu} {
    set hang $gate_clk
  } else {
    set name "clkbuf_sram_[string map {. _ / _} [$sram getName]]"
    $buffer rename $name
    $net rename ${name}_clk
    $gate_clk connect $net
    [$buffer findITerm A] disconnect
    lappend far [list $sram $gate $buffer $pin_name $goal_slow $goal_fast $parent $how]
    continue
  }

  # Measure each gate size on the goal's own net, and each net of the path in one timing update
  # The gate stays where the placer put it, between its enable logic and the SRAM pin. Moved beside the pin, it
  # sat in the lane's SRAM pin column, and that lane's global route stopped with GRT-0232 after the hold repair.
  set reference [expr {$best_distance <= $::env(CTS_SRAM_REACH) * $dbu ? $best : $parent}]
  lassign [gated_net_arrivals [list $reference]] reference_arrival
  lassign $reference_arrival reference_slow reference_fast
  set delays {}
  foreach size $::env(CTS_GATED_SIZES) {
    $gate swapMaster [[ord::get_db] findMaster $size]
    $hang connect $reference
    lassign [gated_arrival $pin_name] slow fast
    $hang disconnect
    lappend delays $size [list [expr {$slow - $reference_slow}] [expr {$fast - $reference_fast}]]
  }
  set arrivals [gated_net_arrivals $path]

  # Take the net and size whose predicted arrival comes nearest the goal at both corners
  set chosen ""
  set chosen_error 1e12
  foreach net $path net_arrival $arrivals {
    lassign $net_arrival net_slow net_fast
    foreach {size delay} $delays {
      lassign $delay delay_slow delay_fast
      set error [expr {max(abs($net_slow + $delay_slow - $goal_slow), abs($net_fast + $delay_fast - $goal_fast))}]
      if {$error < $chosen_error} {
        set chosen [list $net $size]
        set chosen_error $error
      }
    }
  }
  lassign $chosen chosen size
  $gate swapMaster [[ord::get_db] findMaster $size]
  $hang connect $chosen
  puts [format "cts: %s predicted %.1f ps off its goal on %s as %s" [$gate getName] $chosen_error \
    [$chosen getName] $size]

  # Trim the threshold voltage where that brings both corners nearer
  lassign [gated_arrival $pin_name] slow fast
  set error [expr {max(abs($slow - $goal_slow), abs($fast - $goal_fast))}]
  foreach flavour {R SL} {
    if {$error <= $tolerance} {
      break
    }
    set old [$gate getMaster]
    regsub {_[A-Z]+$} [$old getName] "_$flavour" trial_name
    $gate swapMaster [[ord::get_db] findMaster $trial_name]
    lassign [gated_arrival $pin_name] trial_slow trial_fast
    set trial_error [expr {max(abs($trial_slow - $goal_slow), abs($trial_fast - $goal_fast))}]
    if {$trial_error < $error} {
      lassign [list $trial_slow $trial_fast $trial_error] slow fast error
    } else {
      $gate swapMaster $old
    }
  }
  set worst [expr {max($worst, $error)}]
  set line [format "%s gate %s (%s) on %s: goal %.1f / %.1f ps (released: %s), arrival %.1f / %.1f ps, off by %.1f ps" \
    [$sram getName] [$gate getName] [[$gate getMaster] getName] [$chosen getName] $goal_slow $goal_fast $how \
    $slow $fast $error]
  puts "cts: $line"
  lappend lines $line
}
# Trim a gate's threshold voltage where that brings both corners nearer its goal
proc gated_trim {gate pin_name goal_slow goal_fast tolerance} {
  lassign [gated_arrival $pin_name] slow fast
  set error [expr {max(abs($slow - $goal_slow), abs($fast - $goal_fast))}]
  foreach flavour {R SL} {
    if {$error <= $tolerance} {
      break
    }
    set old [$gate getMaster]
    regsub {_[A-Z]+$} [$old getName] "_$flavour" trial_name
    $gate swapMaster [[ord::get_db] findMaster $trial_name]
    lassign [gated_arrival $pin_name] trial_slow trial_fast
    set trial_error [expr {max(abs($trial_slow - $goal_slow), abs($trial_fast - $goal_fast))}]
    if {$trial_error < $error} {
      lassign [list $trial_slow $trial_fast $trial_error] slow fast error
    } else {
      $gate swapMaster $old
    }
  }
  return [list $slow $fast $error]
}

# Feed each far SRAM's buffer from a root buffer of its own, beside the driver of the net it taps
# Hung one by one on the root's delay chain, the eight long wires slowed the chain, and the first lowpower dar_desc
# read 367.9 ps of insertion at global route against its 320 ps target. One trunk buffer at the SRAMs' centre put
# one long wire on the chain instead: the registers still read 362.7 ps at global route, and the trunk could not
# serve goals from 309 to 389 ps (both tag SRAMs 33 ps late). Here each far SRAM gets a root buffer
# (CTS_BUF_LIST) placed beside the driver of the released buffer's net, so that the chain carries only short stubs
# and each long wire has a driver of its own, as the released step's shared root buffer drives it. Each SRAM then
# takes the net of its path to the root (the chain included) and the gate size that bring it nearest its own goal
# at both corners, and the gate's threshold voltage is trimmed.
if {[llength $far]} {
  foreach entry $far {
    lassign $entry sram gate buffer pin_name goal_slow goal_fast parent how
    set base_name [string map {. _ / _} [$sram getName]]
    set root [odb::dbInst_create $block $clock_buffer clkbuf_sram_root_$base_name]
    set root_net [odb::dbNet_create $block clkbuf_sram_root_${base_name}_clk]
    $root_net setSigType CLOCK
    [$root findITerm Y] connect $root_net
    [$buffer findITerm A] connect $root_net
    set driver [gated_driver $parent]
    if {$driver ne ""} {
      lassign [$driver getLocation] root_x root_y
    } else {
      lassign [[lindex [$parent getBTerms] 0] getFirstPinLocation] found root_x root_y
    }
    $root setLocation $root_x [expr {$root_y + round(0.27 * $dbu)}]
    $root setPlacementStatus PLACED

    # Each gate size measured once on the released net, then predicted on every net of the path
    set root_in [$root findITerm A]
    lassign [gated_net_arrivals [list $parent]] reference_arrival
    lassign $reference_arrival reference_slow reference_fast
    set delays {}
    foreach size $::env(CTS_GATED_SIZES) {
      $gate swapMaster [[ord::get_db] findMaster $size]
      $root_in connect $parent
      lassign [gated_arrival $pin_name] slow fast
      $root_in disconnect
      lappend delays $size [list [expr {$slow - $reference_slow}] [expr {$fast - $reference_fast}]]
    }
    set path [gated_path_up $parent]
    set arrivals [gated_net_arrivals $path]
    set chosen ""
    set chosen_error 1e12
    foreach net $path net_arrival $arrivals {
      lassign $net_arrival net_slow net_fast
      foreach {size delay} $delays {
        lassign $delay delay_slow delay_fast
        set error [expr {max(abs($net_slow + $delay_slow - $goal_slow), abs($net_fast + $delay_fast - $goal_fast))}]
        if {$error < $chosen_error} {
          set chosen [list $net $size]
          set chosen_error $error
        }
      }
    }
    lassign $chosen chosen size
    $gate swapMaster [[ord::get_db] findMaster $size]
    $root_in connect $chosen
    puts [format "cts: %s predicted %.1f ps off its goal behind a root buffer on %s as %s" [$gate getName] \
      $chosen_error [$chosen getName] $size]
    lassign [gated_trim $gate $pin_name $goal_slow $goal_fast $tolerance] slow fast error
    set worst [expr {max($worst, $error)}]
    set line [format "%s gate %s (%s) behind %s and %s on %s: goal %.1f / %.1f ps (released: %s), arrival %.1f / %.1f ps, off by %.1f ps" \
      [$sram getName] [$gate getName] [[$gate getMaster] getName] [$buffer getName] [$root getName] \
      [$chosen getName] $goal_slow $goal_fast $how $slow $fast $error]
    puts "cts: $line"
    lappend lines $line
  }
}

# Registers behind a gate, through buffers and inverters
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend registers "[$inst getName]/CLK"
      } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        # The tree builder's dummy loads have no output net
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

proc gated_mean {pins} {
  estimate_parasitics -placement
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set arrival [clock_pin_arrival $pin]
    set slow [expr {$slow + [dict get $arrival slow]}]
    set fast [expr {$fast + [dict get $arrival fast]}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# Hang each gate of CTS_GATED_BRANCHES where its registers arrive with the ungated registers
# A gate on a leaf clocks its registers one gate and one subtree after the ungated leaves. The lane's fill write
# registers take the fill inputs with 12 ps of minimum input delay, and that late clock cost 214 hold buffers at
# the fill pins, whose global route then overflowed.
set ungated_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master] && [dict exists $leaves [[$inst findITerm CLK] getNet]] &&
      [dict get $leaves [[$inst findITerm CLK] getNet]]} {
    lappend ungated_pins "[$inst getName]/CLK"
  }
}
if {[info exists ::env(CTS_GATED_BRANCHES)] && [llength $::env(CTS_GATED_BRANCHES)]} {
  lassign [gated_mean $ungated_pins] goal_slow goal_fast
  foreach name $::env(CTS_GATED_BRANCHES) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      utl::error FLOW 944 "no clock gate $name"
    }
    set gate_clk [$gate findITerm CLK]
    set pins [gated_registers $gate]
    set path [gated_path_up [$gate_clk getNet]]
    set chosen ""
    set chosen_error 1e12
    foreach net [lrange $path 0 3] {
      $gate_clk disconnect
      $gate_clk connect $net
      lassign [gated_mean $pins] slow fast
      set error [expr {max(abs($slow - $goal_slow), abs($fast - $goal_fast))}]
      puts [format "cts: %s on %s: %d registers at %.1f / %.1f ps against %.1f / %.1f" $name [$net getName] \
        [llength $pins] $slow $fast $goal_slow $goal_fast]
      if {$error < $chosen_error} {
        set chosen $net
        set chosen_error $error
        set chosen_arrival [list $slow $fast]
      }
    }
    $gate_clk disconnect
    $gate_clk connect $chosen

    # Delay a branch that is still early with delay cells in front of its gate
    # The lane's fill registers came 30 ps ahead of the ungated ones on their gate's leaf, and the table SRAM's
    # write data, which they launch, then took about 90 more hold buffers in the SRAM's pin column.
    set delays 0
    lassign $chosen_arrival slow fast
    while {$slow < $goal_slow && $delays < 3} {
      lassign [clock_location $gate_clk] gate_x gate_y
      set delay [clock_insert_buffer [$gate_clk getNet] $::env(CTS_DELAY_CELL) \
        "clkbuf_gated_[incr delays]_[string map {. _ / _ \\ {} [ _ ] _} $name]" $gate_x [expr {$gate_y + 1.0}] \
        [list $gate_clk]]
      lassign [gated_mean $pins] trial_slow trial_fast
      set trial_error [expr {max(abs($trial_slow - $goal_slow), abs($trial_fast - $goal_fast))}]
      puts [format "cts: %s behind %d delay cells: %.1f / %.1f ps" $name $delays $trial_slow $trial_fast]
      if {$trial_error >= $chosen_error} {
        set net [[$delay findITerm Y] getNet]
        $gate_clk disconnect
        $gate_clk connect [[$delay findITerm A] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        incr delays -1
        break
      }
      lassign [list $trial_slow $trial_fast $trial_error] slow fast chosen_error
      set chosen_arrival [list $slow $fast]
    }
    set line [format "%s (%d registers) on %s behind %d delay cells: mean %.1f / %.1f ps against the ungated registers' %.1f / %.1f ps" \
      $name [llength $pins] [$chosen getName] $delays {*}$chosen_arrival $goal_slow $goal_fast]
    puts "cts: $line"
    lappend lines $line
  }
}

set report [open $::env(REPORTS_DIR)/cts_gated.txt w]
puts $report "Gated SRAM clocks against the released tree's arrival, gated branches against the ungated registers, slow / fast, before the insertion padding"
foreach line $lines {
  puts $report $line
}
puts $report [format "worst %.1f ps over %d SRAMs" $worst [llength $::flow_gated_srams]]
close $report

source $::env(CTS_GATED_NEXT)
