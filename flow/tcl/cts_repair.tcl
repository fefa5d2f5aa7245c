# Timing repair after the clock tree

source [file dirname [info script]]/cts_leaves.tcl

# Hang each SRAM clock pin on the leaf net of the nearest register that no clock gate drives
# A register leaf arrives with the logic around the SRAM, so its hold and setup see the registers' skew only.
proc ungated_leaf {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set block [ord::get_db_block]
set leaves [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $net]} {
    dict set leaves $net [ungated_leaf $net]
  }
  if {[dict get $leaves $net]} {
    lassign [$inst getLocation] x y
    lappend flops $x $y $net
  }
}
# Give an SRAM whose nearest such register stands far away a buffer of its own beside its pin, fed two levels
# above that register's leaf, so that the SRAM is clocked a little ahead of the registers. Its inputs then need
# less hold repair than the 50 ps of the SRAM's hold time, and its outputs launch early.
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach iterm $::flow_detached_clocks {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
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
    utl::error FLOW 920 "no ungated register near [$sram getName]"
  }
  if {$best_distance <= $::env(CTS_SRAM_REACH) * $dbu} {
    $iterm connect $best
    puts [format "cts: hung %s/clk on %s, next to a register %.1f um away" [$sram getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
    continue
  }
  set parent $best
  for {set level 0} {$level < 2} {incr level} {
    set driver ""
    foreach net_iterm [$parent getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set parent [[$driver findITerm A] getNet]
  }
  set name "clkbuf_sram_[string map {. _ / _} [$sram getName]]"
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$sram getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * 4 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: gave %s/clk the buffer %s on %s, as its nearest ungated register is %.1f um away" \
    [$sram getName] $name [$parent getName] [expr {$best_distance / double($dbu)}]]
}

# Place the tree's root at its target: partitions' trunks at the top, a fixed insertion delay in a partition
set ::clock_tree_built 1
if {[info exists ::env(CTS_TRUNK_PINS)]} {
  source [file dirname [info script]]/cts_trunk.tcl
} elseif {[info exists ::env(CTS_INSERTION_TARGET)]} {
  source [file dirname [info script]]/cts_root_delay.tcl
}

# Bring early port registers back to the mean, where a level asks for it (CTS_PORT_BALANCE, a file of its own)
if {[info exists ::env(CTS_PORT_BALANCE)]} {
  source $::env(CTS_PORT_BALANCE)
}

# Count port budgets from the built tree
source $::env(FUNC_SDC)

# Leave scan_en free, as from the scan swap on, so that shift paths get hold repair
# Its setup belongs to the shift mode at 10 ns. Timed at the func period it would make the resizer buffer the
# enables of clock gates, which sit high in the tree.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Time hold from the scan inputs, which the top's func SDC leaves false
# The shift mode holds them to the same minimum delay, and at the top the first stages sat 74 ps after the
# reference register, 60 ps short of hold, with nothing left to repair them after this stage.
unset_path_exceptions -from [get_ports -quiet {scan_in[*]}]
set_false_path -setup -from [get_ports -quiet {scan_in[*]}]

# Repair setup, then hold with its margin at every corner
# Every SRAM input needs about 50 ps of hold, so the hold cells are freed and the buffer limit raised. Hold
# repair keeps 40 ps of setup on each path it delays, because global route took 40 to 50 ps from paths that
# hold cells had been put on here.
source [file dirname [info script]]/port_scan.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing_helper -setup
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -setup_margin 40 -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Summarize the tree and the repair
source [file dirname [info script]]/report_stage.tcl
write_stage_summary cts
