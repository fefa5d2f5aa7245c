# Gated branches balanced after the tree's root padding (lowpower lane), before the tree repair
#
# cts_gated.tcl hangs each gate of CTS_GATED_BRANCHES before the padding and the leaf moves, and measures it there.
# In the lowpower lane its fill branch then came out 18.1 / 19.5 ps behind the ungated registers' mean at SS / FF
# on the built tree, against 7.2 / 7.5 ps in the final lane (both read with the platform's clock wire estimate),
# whose fill registers hang on ungated leaves and close hold both at the fill inputs and at the table SRAM's
# inputs. This step runs where the tree is complete
# (CTS_PORT_BALANCE in cts_repair.tcl), takes off the delay cells that cts_gated.tcl put in front of each gate, and
# searches jointly over the nets of the gate's path to the root (CTS_GATED_BRANCH_DEPTH of them) and a cell in
# front of the gate (none, or one of CTS_GATED_BRANCH_CELLS). The goal is the ungated registers' mean plus
# CTS_GATED_BRANCH_OFFSET_PS (slow fast), read as this step reads it (clock wires estimated on M5, as
# cts_prepare.tcl sets them); flow/lowpower.mk gives how the lane's offset was found.
# CTS_GATED_BRANCH_SHARE names other gates whose paths' first three nets are candidates too: in the lowpower lane
# the table SRAM's gate, so that the fill registers, which launch the SRAM's write data, can share its clock path
# and the pessimism of that path is removed from their hold checks, as on the final lane's common leaves. The
# report, cts_branches.txt, gives each candidate and the one taken.
source [file dirname [info script]]/clock_tools.tcl

set block [ord::get_db_block]

proc branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# 1 when the net hangs below the clock port through buffers and inverters only
proc branch_ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [branch_driver $net]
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

proc branch_path_up {net} {
  set path [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [branch_driver $net]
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

proc branch_registers {gate} {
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
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

proc branch_mean {pins} {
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

set ungated_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [branch_ungated $net]} {
    lappend ungated_pins "[$inst getName]/CLK"
  }
}
if {![llength $ungated_pins]} {
  utl::error FLOW 950 "no register on an ungated leaf"
}
lassign [branch_mean $ungated_pins] ungated_slow ungated_fast
lassign $::env(CTS_GATED_BRANCH_OFFSET_PS) offset_slow offset_fast
set goal_slow [expr {$ungated_slow + $offset_slow}]
set goal_fast [expr {$ungated_fast + $offset_fast}]
set lines [list [format "ungated registers (%d): mean %.1f / %.1f ps; goal of each gated branch %.1f / %.1f ps" \
  [llength $ungated_pins] $ungated_slow $ungated_fast $goal_slow $goal_fast]]

foreach name $::env(CTS_GATED_BRANCHES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLOW 951 "no clock gate $name"
  }
  set gate_clk [$gate findITerm CLK]
  set pins [branch_registers $gate]
  if {![llength $pins]} {
    utl::error FLOW 952 "no register behind $name"
  }

  # Take off the delay cells in front of the gate
  set removed 0
  while {1} {
    set net [$gate_clk getNet]
    set driver [branch_driver $net]
    if {$driver eq "" || ![string match clkbuf_gated_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set above [[$driver findITerm A] getNet]
    $gate_clk disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $gate_clk connect $above
    incr removed
  }
  lassign [clock_location $gate_clk] gate_x gate_y
  set taps [lrange [branch_path_up [$gate_clk getNet]] 0 [expr {$::env(CTS_GATED_BRANCH_DEPTH) - 1}]]
  # Nets of the paths of the gates named in CTS_GATED_BRANCH_SHARE, so that the branch can share their clock path
  if {[info exists ::env(CTS_GATED_BRANCH_SHARE)]} {
    foreach other_name $::env(CTS_GATED_BRANCH_SHARE) {
      set other [$block findInst $other_name]
      if {$other eq "NULL"} {
        utl::error FLOW 953 "no clock gate $other_name"
      }
      foreach net [lrange [branch_path_up [[$other findITerm CLK] getNet]] 0 2] {
        if {[lsearch -exact $taps $net] < 0} {
          lappend taps $net
        }
      }
    }
  }
  set cell_name "clkbuf_branch_[string map {. _ / _ \\ {} [ _ ] _} $name]"

  set chosen ""
  set chosen_error 1e12
  foreach tap $taps {
    set cells [expr {[info exists ::env(CTS_GATED_BRANCH_CELLS)] ? $::env(CTS_GATED_BRANCH_CELLS) : ""}]
    foreach cell [concat [list none] $cells] {
      $gate_clk disconnect
      $gate_clk connect $tap
      set element ""
      if {$cell ne "none"} {
        set element [clock_insert_buffer $tap $cell $cell_name $gate_x [expr {$gate_y + 1.0}] [list $gate_clk]]
      }
      lassign [branch_mean $pins] slow fast
      set error [expr {max(abs($slow - $goal_slow), abs($fast - $goal_fast))}]
      lappend lines [format "  %s on %s behind %s: %.1f / %.1f ps, off by %.1f ps" $name [$tap getName] $cell \
        $slow $fast $error]
      if {$error < $chosen_error} {
        set chosen [list $tap $cell]
        set chosen_error $error
      }
      if {$element ne ""} {
        set element_net [[$element findITerm Y] getNet]
        $gate_clk disconnect
        odb::dbInst_destroy $element
        odb::dbNet_destroy $element_net
        $gate_clk connect $tap
      }
    }
  }
  lassign $chosen tap cell
  $gate_clk disconnect
  $gate_clk connect $tap
  if {$cell ne "none"} {
    clock_insert_buffer $tap $cell $cell_name $gate_x [expr {$gate_y + 1.0}] [list $gate_clk]
  }
  lassign [branch_mean $pins] slow fast
  set line [format "%s (%d registers, %d delay cells taken off) on %s behind %s: mean %.1f / %.1f ps against the goal %.1f / %.1f ps" \
    $name [llength $pins] $removed [$tap getName] $cell $slow $fast $goal_slow $goal_fast]
  puts "cts: $line"
  lappend lines $line
}

set report [open $::env(REPORTS_DIR)/cts_branches.txt w]
puts $report "Gated branches after the root padding, slow / fast, every candidate tried and the one taken"
foreach line $lines {
  puts $report $line
}
close $report
