# Session of a routed clock-trim stage: the routed database with the swaps of 6_eco_trim.txt so far, its
# extracted wires at both corners, and the func constraints. Set eco_spef (a file name in the results folder)
# before sourcing this file.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_routed.odb
set block [ord::get_db_block]

# The swaps of the earlier trim stages, as eco_repair.tcl applies them
set trim_file $::env(RESULTS_DIR)/6_eco_trim.txt
if {[file exists $trim_file]} {
  set handle [open $trim_file]
  while {[gets $handle line] >= 0} {
    lassign $line name master_name
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
  }
  close $handle
}

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$eco_spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source [file dirname [info script]]/clock_tools.tcl
