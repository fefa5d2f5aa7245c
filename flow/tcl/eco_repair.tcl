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

# Swap threshold voltage on the failing setup paths
# A swap keeps the cell's footprint and pins, so the routed wires stay as they are and only the GDS changes.
# Hold is then only reported, because a hold cell would need new wires.
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -verbose

# Put back each swapped cell's own function in the flavour that the resizer chose
# The Vt swap takes any master of the same footprint. It turned HB4xp67 hold cells into BUFx4, which took about
# 100 ps from the fill inputs' hold paths and failed hold at the fast corner.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [dict get $masters $name]
  set new [$inst getMaster]
  regsub {_[A-Z]+$} [$old getName] "" old_function
  regsub {_[A-Z]+$} [$new getName] "" new_function
  if {$old_function eq $new_function} {
    continue
  }
  regexp {_([A-Z]+)$} [$new getName] -> flavour
  set kept [[ord::get_db] findMaster ${old_function}_$flavour]
  if {$kept eq "NULL"} {
    set kept $old
  }
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [lindex [get_lib_cells */[$kept getName]] 0]
  puts "eco: $name kept as [$kept getName], not [$new getName]"
}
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
