# Clock tree preparation for a level whose SRAMs have clock gates (lowpower state)
#
# The released preparation runs first. With CTS_DETACH naming no master, it takes no SRAM clock pin off the
# tree, so that each SRAM stays on its gate's output. The gate in front of each SRAM is taken off instead, and
# cts_gated.tcl hangs it after the tree is built, where the SRAM is clocked as the released tree clocks it.
source [file dirname [info script]]/cts_prepare.tcl

set ::flow_gated_srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set sram_clk [$inst findITerm clk]
  set net [$sram_clk getNet]
  set gate ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLOW 940 "[$inst getName]/clk is not driven by a clock gate"
  }
  set gate_clk [$gate findITerm CLK]
  if {[$gate_clk getNet] eq "NULL"} {
    utl::error FLOW 941 "[$gate getName]/CLK is not connected"
  }
  puts "cts: took [$gate getName]/CLK, the gate of [$inst getName], off [[$gate_clk getNet] getName]"
  lappend ::flow_gated_srams [list $sram_clk $gate_clk]
  $gate_clk disconnect
}
puts "cts: [llength $::flow_gated_srams] SRAM clock gates taken off the tree"
