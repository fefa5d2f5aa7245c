# Threshold-voltage swaps for setup on the extracted routed wires, shared by the routed ECO stages
#
# eco_repair.tcl runs the swaps on the routed database before any hold buffer, and eco_hold.tcl runs them again
# after it has routed the nets of its hold buffers, since new wires can slow a path that shares a net with a hold
# buffer (a fill_data feed-through of the final lane lost 5.5 ps there with spares in place).

# Swap threshold voltage along the worst setup paths, timed on the extracted wires
# A swap keeps the cell's footprint and pins, so the routed wires stay as they are and only the GDS changes.
# The resizer's own Vt swap times the nets around a swapped cell on the global route's estimate, which showed
# dar_desc's reply_id paths 11 ps better than their extracted wires, and it took HB4xp67 hold cells for BUFx4.
# This loop changes only the flavour, and keeps a swap only if hold through the cell stays at least as good as
# the smaller of its old slack and 5 ps at both corners, since a hold cell would need new wires.
proc faster_master {master} {
  if {![regexp {^(.*)_(R|L)$} [$master getName] -> function flavour]} {
    return NULL
  }
  set next [dict get {R L L SL} $flavour]
  return [[ord::get_db] findMaster ${function}_$next]
}

proc hold_slack {pin} {
  set worst 1e6
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -through $pin -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc swap_master {instance master} {
  replace_cell $instance [lindex [get_lib_cells */[$master getName]] 0]
}

# Swap along the worst setup path at the slow corner until it has target ps; return the number of swaps
proc eco_setup_swaps {target} {
  set refused [dict create]
  set swapped 0
  for {set step 0} {$step < 300} {incr step} {
    set ends [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1]
    if {![llength $ends] || [get_property [lindex $ends 0] slack] >= $target} {
      break
    }
    set path [lindex $ends 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]

    # Pick the slowest cell on the path that has a faster flavour and has not been refused
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set delay [expr {$arrival - $previous}]
        if {![dict exists $refused [$inst getName]] && [faster_master [$inst getMaster]] ne "NULL" &&
            $delay > $best_delay} {
          set best [list $inst $pin]
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      puts [format "eco: nothing left to swap on the path to %s (%.1f ps)" $endpoint $slack]
      break
    }

    # Swap it, and undo the swap if hold through it gets worse than allowed
    # A swap updates the timing, which frees the path objects found before it.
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
    puts [format "eco: %s to %s on the path to %s (%.1f ps)" [$inst getName] [[$inst getMaster] getName] \
      $endpoint $slack]
  }
  puts "eco: $swapped cells swapped for setup"
  return $swapped
}

# Extract the routed wires into spef, time both corners on them, and swap for setup up to target ps
proc eco_routed_setup {spef target} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "eco: on the extracted wires after routing"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set swapped [eco_setup_swaps $target]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  return $swapped
}
