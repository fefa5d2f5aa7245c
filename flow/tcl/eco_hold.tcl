# Hold buffers on the routed database, where threshold-voltage swaps left a miss
#
# eco_repair.tcl slows hold paths by threshold voltage only, which needs no new wires. Where that is not enough
# (a scan input clocked from a branch whose routed wires came out slower than the tree's estimate), this stage
# times the routed database on its extracted wires and, only if some endpoint is under ECO_HOLD_TRIGGER_PS at
# some corner, puts delay cells in front of every endpoint under ECO_HOLD_MARGIN_PS, legalizes the new cells
# alone, destroys the wires of the nets that they join and routes those again. Otherwise it changes nothing.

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
set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
puts [format "eco: worst hold slack %.1f ps on the extracted wires" $worst]
report_worst_slack -max -digits 1
if {$worst >= $trigger} {
  puts "eco: no hold buffers needed"
  close [open $::env(RESULTS_DIR)/6_eco_hold_swaps.txt w]
  exit
}
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1

# The endpoints under the margin, with their hold and setup slack on the extracted wires (ps)
proc eco_hold_endpoints {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    lappend found [list [get_full_name $pin] [get_property $path slack]]
  }
  return $found
}

proc eco_slack {pin_name delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -to [get_pins $pin_name] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set endpoints [eco_hold_endpoints $margin]
set extracted [dict create]
foreach endpoint $endpoints {
  lassign $endpoint pin_name hold
  dict set extracted $pin_name [list $hold [eco_slack $pin_name max]]
}
puts "eco: [llength $endpoints] endpoints under $margin ps of hold"

# Note the cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
}

# Put delay cells in front of each such endpoint, one at a time, until its hold reaches the margin
# The resizer's own hold repair left these endpoints unchanged over hundreds of its iterations at global route.
# Each cell's effect is read as a change on the placement estimate and added to the extracted slack. A cell
# that leaves the endpoint's setup under 5 ps is taken out again.
remove_fillers
source_env_var_if_exists FASTROUTE_TCL
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
global_route -start_incremental
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set count 0
set estimated [dict create]
dict for {pin_name slacks} $extracted {
  dict set estimated $pin_name [list [eco_slack $pin_name min] [eco_slack $pin_name max]]
}
dict for {pin_name slacks} $extracted {
  # Count what the cells in front of other endpoints have already changed here
  lassign $slacks hold setup
  lassign [dict get $estimated $pin_name] hold_base setup_base
  set hold_now [eco_slack $pin_name min]
  set setup_now [eco_slack $pin_name max]
  set hold [expr {$hold + $hold_now - $hold_base}]
  set setup [expr {$setup + $setup_now - $setup_base}]
  set hold_base $hold_now
  set setup_base $setup_now
  for {set cells 0} {$cells < 4 && $hold < $margin} {incr cells} {
    set need [expr {$margin - $hold}]
    set cell [expr {$need > 25 ? "HB4xp67_ASAP7_75t_R" : ($need > 12 ? "HB2xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R")}]
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set name "eco_hold_[incr count]"
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
    set hold_now [eco_slack $pin_name min]
    set setup_now [eco_slack $pin_name max]
    set new_setup [expr {$setup + $setup_now - $setup_base}]
    if {$new_setup < 5.0} {
      remove_buffers [get_cells $name]
      estimate_parasitics -placement
      puts [format "eco: %s at %s taken out: setup would be %.1f ps" $cell $pin_name $new_setup]
      break
    }
    set hold [expr {$hold + $hold_now - $hold_base}]
    set setup $new_setup
    set hold_base $hold_now
    set setup_base $setup_now
    puts [format "eco: %s %s at %s: hold %.1f ps, setup %.1f ps" $name $cell $pin_name $hold $setup]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

# Route, and take the wires off the nets of pins left without an access point before routing again
# The router stopped with DRT-1231 on scan pins of untouched nets beside the new cells, on both lanes with spares.
for {set attempt 1} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_hold_drc.rpt -verbose 1} message]
  set messages [utl::redirectStringEnd]
  puts $messages
  if {!$failed} {
    break
  }
  set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {set pin}]
  if {$attempt >= 3 || ![llength $pins]} {
    error "eco: detailed route failed on attempt $attempt: $message"
  }
  global_route -start_incremental
  set cleared 0
  foreach pin [lsort -unique $pins] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on $pin, which has no access point"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  if {!$cleared} {
    error "eco: DRT-1231 on [llength $pins] pins whose nets have no wires to take off"
  }
  puts "eco: DRT-1231 on [llength $pins] pins, took the wires off $cleared of their nets, routing again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold_retry.rpt
}
if {![design_is_routed]} {
  error "eco: nets left unrouted after the hold buffers"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb with [llength $added] hold buffers"

# Extract the new wires and swap threshold voltage where they slowed a path that shares a net with a hold buffer
# (eco_vt.tcl), after the database is written: extraction drops the router's patches from the wires (a lane
# written after it failed sign-off on thousands of M2 minimum-area and via-enclosure rules). The swaps keep the
# footprint and go to a list that eco_apply.tcl applies to the written database in a session of its own.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
source [file dirname [info script]]/eco_vt.tcl
eco_routed_setup $::env(RESULTS_DIR)/6_eco_hold.spef 5
set swaps [open $::env(RESULTS_DIR)/6_eco_hold_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  if {$old ne [$inst getMaster]} {
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      error "eco: [$inst getName] changed its footprint to [[$inst getMaster] getName]"
    }
    puts $swaps [list [$inst getName] [[$inst getMaster] getName]]
    incr count
  }
}
close $swaps
puts "eco: $count swaps in 6_eco_hold_swaps.txt"
