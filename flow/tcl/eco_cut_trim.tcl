# Insertion-delay trim by cuts of the routed tree, for a level that sets ECO_CUT_TARGETS ("slow fast", ps)
#
# eco_trim.tcl swaps only the buffers between the clock port and the tree's first fork, and judges the slow
# corner alone. When those are spent and the mean register arrival is still off its targets, this step swaps a
# cut of the tree: a set of buffers that every register's clock passes exactly once. The first cut is the loads
# of the net that the last root buffer drives; the next is the loads of the first cut's output nets, and so on,
# down to a net that feeds a register, a gate or anything but a buffer. Each cut goes to one flavour (SLVT to
# hasten, RVT to delay, by the corner that is further off), and is kept only when it brings the larger of the
# two deviations (|slow - target|, |fast - target|) down. A load that drives nothing (the tree's dummy loads) is
# not part of a cut. Every buffer of a cut keeps its footprint and its wires. The swaps are added to
# 6_eco_trim.txt, which eco_repair.tcl applies before its setup repair.
# In the final lane's routed leaf-reach tree both root buffers were SLVT already at 375.0 ps slow and 234.8 ps fast
# (targets 365 and 222 ps, +-10 ps), since SLVT hastens the slow corner more than the fast one.
set eco_spef 6_eco_cut.spef
source [file dirname [info script]]/eco_session.tcl
lassign $::env(ECO_CUT_TARGETS) slow_target fast_target
set tolerance 3.0

proc cut_means {} {
  set means [clock_register_mean $::env(CTS_ROOT_PORT)]
  return [list [dict get $means slow] [dict get $means fast]]
}

proc cut_deviation {means} {
  lassign $means slow fast
  return [expr {max(abs($slow - $::slow_target), abs($fast - $::fast_target))}]
}

proc cut_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The output net of a buffer, or NULL for one that drives nothing
proc cut_output {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![llength [cut_loads $net]]} {
    return NULL
  }
  return $net
}

# The next cut below a set of nets, or an empty list where a net feeds anything but a buffer
proc cut_below {nets} {
  set cut {}
  foreach net $nets {
    foreach inst [cut_loads $net] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        if {[$inst getMaster] ne "NULL" && [cut_output_any $inst] eq "NULL"} {
          continue
        }
        return {}
      }
      if {[cut_output $inst] eq "NULL"} {
        continue
      }
      lappend cut $inst
    }
  }
  return $cut
}

# Any driven output net of a cell, or NULL when none of its outputs has a load (a dummy load)
proc cut_output_any {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [cut_loads [$iterm getNet]]]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The root chain, as eco_trim.tcl walks it
set net [[$block findBTerm $::env(CTS_ROOT_PORT)] getNet]
while {1} {
  set loads [cut_loads $net]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    break
  }
  set net [[[lindex $loads 0] findITerm Y] getNet]
}

set means [cut_means]
set deviation [cut_deviation $means]
puts [format "eco_cut: insertion delay %.1f ps slow, %.1f ps fast; targets %.1f and %.1f ps" {*}$means \
  $slow_target $fast_target]
set trim [open $trim_file a]
set cut [cut_below [list $net]]
set depth 1
while {$deviation > $tolerance && [llength $cut]} {
  lassign $means slow fast
  set slow_off [expr {$slow - $slow_target}]
  set fast_off [expr {$fast - $fast_target}]
  set off [expr {abs($slow_off) >= abs($fast_off) ? $slow_off : $fast_off}]
  set flavour [expr {$off > 0 ? "SL" : "R"}]
  set swaps {}
  foreach inst $cut {
    set old [$inst getMaster]
    regsub {_[A-Z]+$} [$old getName] "_$flavour" new_name
    set new [[ord::get_db] findMaster $new_name]
    if {$new ne "NULL" && $new ne $old} {
      lappend swaps [list $inst $old $new]
      $inst swapMaster $new
    }
  }
  if {[llength $swaps]} {
    set trial [cut_means]
    set trial_deviation [cut_deviation $trial]
    if {$trial_deviation >= $deviation} {
      foreach swap $swaps {
        lassign $swap inst old
        $inst swapMaster $old
      }
      puts [format "eco_cut: cut %d (%d buffers) to %s gives %.1f / %.1f ps, no nearer; kept as it was" $depth \
        [llength $cut] $flavour {*}$trial]
      break
    }
    foreach swap $swaps {
      lassign $swap inst old new
      puts $trim [list [$inst getName] [$new getName]]
    }
    puts [format "eco_cut: cut %d, %d buffers to %s: %s; insertion delay %.1f ps slow, %.1f ps fast" $depth \
      [llength $swaps] $flavour [join [lmap swap $swaps {[lindex $swap 0] getName}] " "] {*}$trial]
    set means $trial
    set deviation $trial_deviation
  }
  set cut [cut_below [lmap inst $cut {cut_output $inst}]]
  incr depth
}
close $trim
puts [format "eco_cut: insertion delay %.1f ps slow, %.1f ps fast" {*}$means]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
