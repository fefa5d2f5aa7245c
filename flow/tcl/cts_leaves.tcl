# Clock leaf check

# Move each register that hangs far from its leaf buffer to the nearest leaf of the same gated branch
# The tree builder's clustering can leave a register tens of microns from its leaf buffer, and the long leaf
# wire then breaks the clock slew limit once routed, which the placement estimate does not show.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CTS_LEAF_REACH) * $dbu}]

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net above a chain of buffers: a gate's output or a port's net
proc branch_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [leaf_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Collect the leaf buffers of each branch
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [is_register [$iterm getInst]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves [branch_root $net] [list $net $x $y]
}

set moved 0
dict for {root entries} $leaves {
  foreach entry $entries {
    lassign $entry net x y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_register $inst]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) <= $reach} {
        continue
      }
      set best ""
      set best_distance 1e12
      foreach other $entries {
        lassign $other other_net other_x other_y
        set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $best eq $net || $best_distance > $distance - $reach / 3} {
        if {$distance <= 2 * $reach} {
          continue
        }

        # Give it a leaf buffer of its own beside it, fed by the same parent net, so that its depth stays
        set parent [[[[leaf_driver $net] getInst] findITerm A] getNet]
        set name "clkbuf_far_[string map {. _ / _ \\ {} [ _ ] _ $ _} [$inst getName]]"
        set buffer [odb::dbInst_create $block [[[leaf_driver $net] getInst] getMaster] $name]
        set far_net [odb::dbNet_create $block ${name}_net]
        $far_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $far_net
        $iterm disconnect
        $iterm connect $far_net
        $buffer setLocation [expr {round($sink_x)}] [expr {round($sink_y)}]
        $buffer setPlacementStatus PLACED
        incr moved
        puts [format "cts: gave %s, %.1f um from its leaf on %s, the leaf buffer %s" \
          [$inst getName] [expr {$distance / double($dbu)}] [$net getName] $name]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "cts: moved %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
        [expr {$distance / double($dbu)}] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
    }
  }
}
puts "cts: moved $moved registers to nearer leaves"

# Split each leaf that drives more registers than CTS_LEAF_SINKS
# The tree builder left one leaf of the final lane with 47 registers over 30 um, within the reach above, and its
# routed wire gave 85 ps of clock slew at the typical corner. The half farther from the leaf buffer gets a buffer
# of its own, fed by the same parent net, so that its depth stays.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  lassign [[$driver getInst] getLocation] x y
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [is_register [$iterm getInst]]} {
      lassign [$iterm getAvgXY] found sink_x sink_y
      lappend sinks [list $iterm [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink_x $sink_y]
    }
  }
  if {[llength $sinks] <= $::env(CTS_LEAF_SINKS)} {
    continue
  }

  # Move the farther half to a new leaf buffer at its centre
  set far [lrange [lsort -real -index 1 $sinks] [expr {[llength $sinks] / 2}] end]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $far {
    lassign $sink iterm distance sink_x sink_y
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set name "clkbuf_split_[incr split]_[string map {. _ / _ \\ {} [ _ ] _ $ _} [$net getName]]"
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $far_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: split %s, moving %d of its %d registers to %s" [$net getName] [llength $far] \
    [llength $sinks] $name]
}
puts "cts: split $split leaves"

# Split each inner clock net whose loads span more than CTS_INNER_SPAN microns, where a level sets it
# In dar_desc one buffer drove 16 leaf buffers of a gated branch over 141 um. Its slow edge took 175 ps to the
# leaves at the slow corner and clocked their port registers 55 ps after the mean.
set inner 0
if {[info exists ::env(CTS_INNER_SPAN)] && $::env(CTS_INNER_SPAN) > 0} {
  set span_limit [expr {$::env(CTS_INNER_SPAN) * $dbu}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [leaf_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set loads {}
    set xs [list $x]
    set ys [list $y]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set loads {}
        break
      }
      lassign [$iterm getAvgXY] found load_x load_y
      lappend loads [list $iterm [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y]
      lappend xs $load_x
      lappend ys $load_y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 4 || $span <= $span_limit} {
      continue
    }

    # Move the farther half of the buffers to a new buffer at their centre
    set far [lrange [lsort -real -index 1 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 2]}]
      set sum_y [expr {$sum_y + [lindex $load 3]}]
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set name "clkbuf_inner_[incr inner]_[string map {. _ / _ \\ {} [ _ ] _ $ _} [$net getName]]"
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $far_net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: split %s (%.1f um), moving %d of its %d buffers to %s" [$net getName] \
      [expr {$span / double($dbu)}] [llength $far] [llength $loads] $name]
  }
}
puts "cts: split $inner inner clock nets"
