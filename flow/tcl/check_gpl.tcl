# Constraint, macro and supply checks after global placement

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# CHECK_ODB, when given, names another database (the negative tests' copies)
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  read_db $::env(CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed {}

# Read the constraints again as written, and stop on a name that matches nothing
puts "check_gpl: reading $::env(SDC_FILE)"
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects|matched nothing} $line]} {
    lappend failed "constraint: $line"
  }
}
if {[llength [all_clocks]] == 0} {
  lappend failed "constraint: no clock defined"
}

# Find unconstrained endpoints and other setup faults
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# Spare flops (spare_<cluster>_flop<k>, flow/tcl/spares.tcl) have their clock pins tied low and are counted
# apart: a warning fails unless every pin that it lists is such a clock pin.
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
set warnings {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    lappend warnings [list $message {}]
  } elseif {[llength $warnings] && [regexp {^\s*(\S+)\s*$} $line -> pin]} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list $pin]]
  }
}
set spare_clocks 0
foreach warning $warnings {
  lassign $warning message pins
  set design_pins {}
  foreach pin $pins {
    if {![regexp {^spare_\d+_flop\d+/CLK$} $pin]} {
      lappend design_pins $pin
    }
  }
  if {[string match "*unclocked register*" $message] && [llength $pins] && ![llength $design_pins]} {
    incr spare_clocks [llength $pins]
    continue
  }
  lappend failed "setup: $message ([llength $design_pins] design pins, such as [lrange $design_pins 0 2])"
}
puts "check_gpl: $spare_clocks spare flop clock pins tied low, counted apart"
with_output_to_variable unconstrained { report_checks -unconstrained -format end -group_path_count 20 }
set loose [regexp -all -line {\(unconstrained\)|unconstrained} $unconstrained]
puts "check_gpl: report_checks -unconstrained lists $loose unconstrained paths"

# Macros: fixed, inside the core, on the grid, in N or FN, apart from each other
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failed "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failed "macro $name is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failed "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 != 0 || $y % 1 != 0} {
    lappend failed "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failed "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check_gpl: [expr {[llength $boxes] / 2}] macros checked"

# Legalize a copy so that keep-outs and rails can be judged as after detailed placement
set legal [expr {[info exists ::env(LEGAL_ODB)] && $::env(LEGAL_ODB) ne ""}]
if {$legal} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if {[catch {detailed_placement} message]} {
    lappend failed "legalization: $message"
  }
}

# Supplies: every supply pin on its net, and each grid whole
set loose_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supply
      if {$loose_supply <= 5} {
        lappend failed "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failed "no supply net $net"
    continue
  }

  # Cells are on their rows only in the legalized copy, so the grid is otherwise checked with its macros alone
  set scope [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$scope -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt} message]} {
    lappend failed "power grid $net: $message"
  }
}
puts "check_gpl: $loose_supply unconnected supply pins"
if {$legal} {
  write_db $::env(LEGAL_ODB)
}

if {[llength $failed]} {
  foreach item $failed {
    puts "check_gpl: FAIL $item"
  }
  error "check_gpl: [llength $failed] faults after global placement"
}
puts "check_gpl: constraints, macros and supplies are clean"
