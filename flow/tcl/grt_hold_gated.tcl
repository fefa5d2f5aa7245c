# Delay cells at global route for the lowpower lane
#
# The final lane's step (grt_hold.tcl) with one change. A cell that must come out again is found as the driver of
# the endpoint's net, not by the name given to insert_buffer: on the first lowpower lane, the second cell at
# u_fill.write_data[67] could not be found by that name (insert_buffer had warned that it ignores -net on a net
# with one load), and the step stopped.

set grt_hold_block [ord::get_db_block]
set grt_hold_margin $::env(GRT_HOLD_MARGIN_PS)
set grt_hold_setup $::env(GRT_HOLD_SETUP_PS)

proc grt_hold_slack {pin_name delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -to [get_pins $pin_name] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

estimate_parasitics -global_routing
set grt_hold_endpoints {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $grt_hold_margin] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port]} {
    lappend grt_hold_endpoints [get_full_name $pin]
  }
}
puts "grt_hold: [llength $grt_hold_endpoints] endpoints under $grt_hold_margin ps of hold"
if {[llength $grt_hold_endpoints] > 0} {
  report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1
  global_route -start_incremental
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  set grt_hold_dbu [$grt_hold_block getDbUnitsPerMicron]
  set grt_hold_count 0
  foreach pin_name $grt_hold_endpoints {
    set hold [grt_hold_slack $pin_name min]
    for {set cells 0} {$cells < 4 && $hold < $grt_hold_margin} {incr cells} {
      set need [expr {$grt_hold_margin - $hold}]
      set cell [expr {$need > 25 ? "HB4xp67_ASAP7_75t_R" : ($need > 12 ? "HB2xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R")}]
      set pin [get_pins $pin_name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set name "grt_hold_[incr grt_hold_count]"
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name $name \
        -net_name ${name}_net -location [list [expr {$x / double($grt_hold_dbu)}] [expr {$y / double($grt_hold_dbu)}]]
      estimate_parasitics -global_routing
      set setup [grt_hold_slack $pin_name max]
      if {$setup < $grt_hold_setup} {
        # remove_buffers with an empty list would take out every buffer, the clock tree too
        set added [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
          -filter "direction == output"]]
        if {[llength $added] != 1 || [get_property $added ref_name] ne $cell} {
          error "grt_hold: the cell in front of $pin_name is not the $cell just inserted"
        }
        remove_buffers $added
        estimate_parasitics -global_routing
        puts [format "grt_hold: %s at %s taken out: setup would be %.1f ps" $cell $pin_name $setup]
        break
      }
      set hold [grt_hold_slack $pin_name min]
      puts [format "grt_hold: %s %s at %s: hold %.1f ps, setup %.1f ps" $name $cell $pin_name $hold $setup]
    }
  }
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt
  estimate_parasitics -global_routing
  puts "grt_hold: $grt_hold_count delay cells"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}

source [file join [file dirname [info script]] grt_report.tcl]
