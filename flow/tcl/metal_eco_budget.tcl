# Checked top, budget of the patch before routing

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed [expr {[info exists ::env(METAL_ECO_ROUTED)] && $::env(METAL_ECO_ROUTED)}]
if {$routed} {
  read_db $::env(RESULTS_DIR)/6_final.odb
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(METAL_ECO_DIR)/patched.def
}

# Estimate every net from placement before routing, or read the extracted wires after it
set ::clock_tree_built 1
read_sdc $::env(METAL_ECO_SDC)
if {$routed} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
  }
  set report $::env(METAL_ECO_DIR)/routed_timing.txt
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set report $::env(METAL_ECO_DIR)/budget.txt
}
file delete $report

# Report the paths through the new output net at SS and FF
set output descriptor_check_failed_n
if {[get_nets -quiet $output] eq ""} {
  error "metal_eco: no net $output in patched.def"
}
set worst {}
foreach {corner delay} {slow max fast min} {
  foreach register {u_axi.reply_error u_axi.error_valid} {
    set endpoints [get_pins -quiet "${register}\$*/D"]
    if {[llength $endpoints] != 1} {
      error "metal_eco: [llength $endpoints] data pins on $register"
    }
    set paths [find_timing_paths -through [get_nets $output] -to $endpoints -path_delay $delay -corner $corner]
    if {![llength $paths]} {
      error "metal_eco: no $delay path through $output to $register at $corner"
    }
    set slack [expr {[get_property [lindex $paths 0] slack]}]
    lappend worst "$corner $delay $register [format %.1f $slack]"
    report_checks -through [get_nets $output] -to $endpoints -path_delay $delay -corner $corner \
      -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $report
  }
}
set handle [open $report a]
foreach line $worst {
  puts $handle "[expr {$routed ? {routed} : {budget}}]: $line ps"
  puts "metal_eco: [expr {$routed ? {routed} : {budget}}] $line ps"
}
close $handle
foreach line $worst {
  if {[lindex $line 3] < 0} {
    error "metal_eco: the patch misses [lindex $line 1] timing at [lindex $line 0]: $line"
  }
}
