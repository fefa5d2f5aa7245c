# Clock leaf reach, for a level that runs it as its POST_CTS_TCL before the tree repair (cts_repair.tcl)
#
# A register farther than CTS_LEAF_REACH from its leaf buffer moves to the nearest leaf of the same gated branch
# only when that leaf is within the reach. The registers of a leaf that no leaf of their branch reaches get one new
# leaf buffer, of the leaf's own master, at their centre, fed by the leaf's parent net, so that their depth stays.
# The leaf check in cts_repair.tcl (cts_leaves.tcl) then finds no register past the reach. Left to itself, that
# check keeps a register up to twice the reach from its leaf when no other leaf is a third of the reach nearer, and
# moves a register to a nearer leaf even when that leaf is past the reach: in the final lane it left the 15
# registers of one leaf 32 to 54 um from the leaf buffer, whose routed wire gave 86.7 ps of clock slew at TT.
source [file dirname [info script]]/clock_tools.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CTS_LEAF_REACH) * $dbu}]

proc reach_is_buffer {iterm} {
  return [expr {$iterm ne "NULL" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]}]
}

proc reach_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The net above a chain of buffers: the branch that a gate's output or the clock port starts
proc reach_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [clock_net_driver $net]
    if {![reach_is_buffer $driver]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The leaf buffers that drive registers, by branch, with their places
set branches [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_net_driver $net]
  if {![reach_is_buffer $driver]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [reach_is_register [$iterm getInst]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lassign [[$driver getInst] getLocation] x y
    dict lappend branches [reach_branch $net] [list $net $x $y]
  }
}

# Move each register past the reach to the nearest leaf of its branch within the reach, or note it as stranded
set moved 0
set stranded [dict create]
dict for {branch leaves} $branches {
  foreach leaf $leaves {
    lassign $leaf net x y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![reach_is_register $inst]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance <= $reach} {
        continue
      }
      set nearest ""
      set nearest_distance 1e12
      foreach other $leaves {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_distance < $nearest_distance} {
          set nearest $other_net
          set nearest_distance $other_distance
        }
      }
      if {$nearest ne "" && $nearest ne $net && $nearest_distance <= $reach} {
        $iterm disconnect
        $iterm connect $nearest
        incr moved
        puts [format "cts_reach: moved %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
          [expr {$distance / double($dbu)}] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
      } else {
        dict lappend stranded [$net getName] [list $iterm $sink_x $sink_y $distance]
      }
    }
  }
}
puts "cts_reach: moved $moved registers to leaves within [expr {$reach / double($dbu)}] um"

# One new leaf buffer for the stranded registers of each leaf
set added 0
set registers 0
dict for {net_name sinks} $stranded {
  set net [$block findNet $net_name]
  set driver [clock_net_driver $net]
  set parent [[[$driver getInst] findITerm A] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set loads {}
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y distance
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
    lappend loads $iterm
  }
  set count [llength $sinks]
  set name "clkbuf_reach_[incr added]_[string map {. _ / _ \\ {} [ _ ] _ $ _} $net_name]"
  clock_insert_buffer $parent [[[$driver getInst] getMaster] getName] $name [expr {$sum_x / $count / $dbu}] \
    [expr {$sum_y / $count / $dbu}] $loads
  incr registers $count
  puts [format "cts_reach: gave %d registers past the reach of %s the leaf buffer %s" $count $net_name $name]
}
puts "cts_reach: $registers registers on $added new leaf buffers"

source [file dirname [info script]]/cts_repair.tcl
