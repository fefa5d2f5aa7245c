# Hold buffers on the routed database, where threshold-voltage swaps left a miss
#
# eco_repair.tcl slows hold paths by threshold voltage only, which needs no new wires. Where that is not enough
# (a scan input clocked from a branch whose routed wires came out slower than the tree's estimate), this stage
# times the routed database on its extracted wires and, only if a hold miss is left at some corner, lets the
# resizer put hold buffers in, legalizes the new cells alone, destroys the wires of the nets that they touch and
# routes those again. With no miss it changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set trigger $::env(ECO_HOLD_TRIGGER_PS)
set margin $::env(ECO_HOLD_MARGIN_PS)

# Time on the extracted wires, with the modes as in the tree and global route stages
proc eco_hold_timing {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_routed.spef
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
eco_hold_timing
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_path_exceptions -from [get_ports -quiet {scan_in[*]}]
set_false_path -setup -from [get_ports -quiet {scan_in[*]}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst hold slack %.1f ps on the extracted wires" $worst]
report_worst_slack -max -digits 1
if {$worst >= $trigger} {
  puts "eco: no hold buffers needed"
  exit
}
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1

# Note the cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
}

# Route globally in incremental mode, so that the resizer times new nets on the global route, and keep the
# extracted wires on every net that it does not touch
remove_fillers
source_env_var_if_exists FASTROUTE_TCL
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
global_route -start_incremental
estimate_parasitics -global_routing
eco_hold_timing
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $margin -setup_margin 5 -max_buffer_percent 2 -verbose

# Legalize the new cells only: every cell that was there keeps its place
set added {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] master status
  if {$master ne [$inst getMaster]} {
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
      error "eco: $name changed its footprint to [[$inst getMaster] getName]"
    }
    dict set touched $name 1
  }
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose
puts "eco: [llength $added] hold buffers added, [dict size $touched] cells swapped"

# Destroy the wires of every net that a new cell joins, and route them again
set rerouted 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: destroyed the wires of $rerouted nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold_end.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_hold_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted after the hold buffers"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb with [llength $added] hold buffers"
