# Setup repair of the paths from the data inputs to a margin of their own, by threshold-voltage swaps
#
# The SDC counts each port budget from the register nearest the mean clock arrival (at_mean_arrival). In the
# top's own run that mean is over the top's registers and the partitions' clock pins. In flat timing it is over
# every register of the four lanes and dar_desc as well, and the register nearest it lies in a partition, whose
# late arrival carries the partitions' 10% cell derate. The rebuilt base top's first routed database launched its
# inputs 28.6 ps later in flat timing than alone at SS (521.5 against 492.9 ps), and two input paths that met
# alone (+14.3 and +27.4 ps) missed there by 14.3 and 1.2 ps. Outputs and hold of inputs only gain from the later
# reference. This stage times the routed database alone on its extracted wires and swaps threshold voltage along
# the worst path from a data input until every such path has ECO_INPUT_MARGIN_PS at the slow corner, with the
# hold guard of eco_vt.tcl. The swaps keep each cell's footprint and go to 6_eco_input_swaps.txt, which
# eco_apply.tcl applies in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set margin $::env(ECO_INPUT_MARGIN_PS)

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# The router must listen before a cell is swapped (eco_repair.tcl), so route globally first
source $::env(PLATFORM_DIR)/setRC.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_input.rpt
global_route -start_incremental
estimate_parasitics -global_routing

# Extract the routed wires for both corners, then the constraints, with the modes as in the other routed stages
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_input.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source [file dirname [info script]]/eco_vt.tcl

# Timing objects are kept inside procedures only: path points held in global variables until the end of the
# session made it crash on exit (signal 11)
proc worst_input_path {} {
  set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow -sort_by_slack \
    -group_path_count 1] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Swap the slowest cell with a faster flavour on the worst input path, until the margin is met
proc eco_input_swaps {margin} {
  set refused [dict create]
  set swapped 0
  for {set step 0} {$step < 300} {incr step} {
    set path [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow \
      -sort_by_slack -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} {
      break
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![dict exists $refused [$inst getName]] && [faster_master [$inst getMaster]] ne "NULL" &&
            $arrival - $previous > $best_delay} {
          set best [list $inst $pin]
          set best_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      puts [format "eco: nothing left to swap on the input path to %s (%.1f ps)" $endpoint $slack]
      break
    }
    lassign $best inst pin
    set old [$inst getMaster]
    set hold_before [hold_slack $pin]
    swap_master [$pin instance] [faster_master $old]
    set hold_after [hold_slack $pin]
    if {$hold_after < min($hold_before, 5.0)} {
      swap_master [$pin instance] $old
      dict set refused [$inst getName] 1
      puts [format "eco: %s kept as %s for hold (%.1f ps)" [$inst getName] [$old getName] $hold_after]
      continue
    }
    incr swapped
    puts [format "eco: %s to %s on the input path to %s (%.1f ps)" [$inst getName] [[$inst getMaster] getName] \
      $endpoint $slack]
  }
  return $swapped
}

lassign [worst_input_path] before_slack before_end
puts [format "eco: worst path from a data input %.1f ps at SS, to %s, before the swaps" $before_slack $before_end]
set swapped [eco_input_swaps $margin]
lassign [worst_input_path] final_slack final_end
puts [format "eco: worst path from a data input %.1f ps at SS, to %s, after %d swaps" $final_slack $final_end \
  $swapped]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the swaps; this session's global route and extraction changed the wires, so its database is not written
set swaps [open $::env(RESULTS_DIR)/6_eco_input_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  if {$old ne [$inst getMaster]} {
    if {[$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight]} {
      error "eco: [$inst getName] changed its footprint to [[$inst getMaster] getName]"
    }
    puts $swaps [list [$inst getName] [[$inst getMaster] getName]]
    incr count
  }
}
close $swaps
puts "eco: $count swaps in 6_eco_input_swaps.txt"
if {$final_slack < $margin} {
  puts [format "eco: a path from a data input keeps %.1f ps, under the margin of %s ps; flat timing judges it" \
    $final_slack $margin]
}
