# Setup repair on the routed database by threshold-voltage swaps

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_routed.odb

# Record every cell's master
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Apply the insertion-delay trim of eco_trim.tcl before any timing
# The resizer's setup repair stops on stale parasitics (EST-0104) once a cell has been swapped in its session.
set trim $::env(RESULTS_DIR)/6_eco_trim.txt
if {[file exists $trim]} {
  set handle [open $trim]
  while {[gets $handle line] >= 0} {
    lassign $line name master_name
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
    puts "eco: $name to $master_name for the insertion delay"
  }
  close $handle
}

# Route globally, so that the resizer can time the cells that it swaps, and keep the router listening
# Without a global route, the router's callbacks crash on the first swapped cell.
source $::env(PLATFORM_DIR)/setRC.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_route -start_incremental
estimate_parasitics -global_routing

# Extract the routed wires for both corners over that estimate
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_routed.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the constraints once the wires are known, so that the port budgets count from the routed mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Leave scan_en free, as in the tree and global route stages, so that shift paths keep their hold
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swap threshold voltage along the worst setup paths, timed on the extracted wires (eco_vt.tcl)
source [file dirname [info script]]/eco_vt.tcl
eco_setup_swaps 5

# Slow the data path of the worst hold misses by threshold voltage
# A hold cell would need new wires, but a slower flavour of a cell on the path needs none. A swap is kept only
# if setup through the cell stays at least the smaller of its old slack and 5 ps at the slow corner.
proc slower_master {master} {
  if {![regexp {^(.*)_(SL|L)$} [$master getName] -> function flavour]} {
    return NULL
  }
  set next [dict get {SL L L R} $flavour]
  return [[ord::get_db] findMaster ${function}_$next]
}

proc setup_slack {pin} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay max -through $pin -corner slow] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set refused [dict create]
set slowed 0
for {set step 0} {$step < 300} {incr step} {
  set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
  if {![llength $ends] || [get_property [lindex $ends 0] slack] >= 2} {
    break
  }
  set path [lindex $ends 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]

  # Pick the cell on the path with the most setup slack that has a slower flavour
  set best ""
  set best_setup -1e6
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $refused [$inst getName]] || [slower_master [$inst getMaster]] eq "NULL"} {
      continue
    }
    set setup [setup_slack $pin]
    if {$setup > $best_setup} {
      set best [list $inst $pin]
      set best_setup $setup
    }
  }
  if {$best eq ""} {
    puts [format "eco: nothing left to slow on the hold path to %s (%.1f ps)" $endpoint $slack]
    break
  }

  # Swap it, and undo the swap if setup through it gets worse than allowed
  lassign $best inst pin
  set old [$inst getMaster]
  swap_master [$pin instance] [slower_master $old]
  set setup_after [setup_slack $pin]
  if {$setup_after < min($best_setup, 5.0)} {
    swap_master [$pin instance] $old
    dict set refused [$inst getName] 1
    puts [format "eco: %s kept as %s for setup (%.1f ps)" [$inst getName] [$old getName] $setup_after]
    continue
  }
  incr slowed
  puts [format "eco: %s to %s on the hold path to %s (%.1f ps)" [$inst getName] [[$inst getMaster] getName] \
    $endpoint $slack]
}
puts "eco: $slowed cells swapped for hold"
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swap the driver of every pin within 5% of its slew limit at the slow corner to a faster flavour
# Resizing would move pins and wires. In dar_desc an RVT inverter of size x1 drove four loads at 0.334 ns.
set limit [expr {0.95 * $::env(ECO_MAX_SLEW_PS)}]
set sped 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || [get_property $pin slew_max] < $limit} {
      continue
    }
    foreach candidate [[$iterm getNet] getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set driver [$candidate getInst]
      set old [$driver getMaster]
      regsub {_[A-Z]+$} [$old getName] "_SL" new_name
      set new [[ord::get_db] findMaster $new_name]
      if {$new ne "NULL" && $new ne $old} {
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$new_name] 0]
        puts "eco: [$driver getName] to $new_name for the slew at [$inst getName]/[[$iterm getMTerm] getName]"
        incr sped
      }
    }
  }
}
puts "eco: $sped drivers sped up for slew"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the swaps for a session of their own
# This session's extraction and global route have changed the wires, so its database is not written.
set swaps [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $masters $name]} {
    error "eco: $name was added"
  }
  set old [dict get $masters $name]
  if {$old ne $master} {
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "eco: $name changed its footprint to [$master getName]"
    }
    puts $swaps [list $name [$master getName]]
    incr count
  }
  dict unset masters $name
}
close $swaps
if {[dict size $masters]} {
  error "eco: [dict size $masters] cells were removed"
}
puts "eco: $count swaps in 6_eco_swaps.txt"
