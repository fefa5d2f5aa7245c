# Threshold-voltage swaps on the routed database
#
# ECO_APPLY_DB and ECO_APPLY_SWAPS name the database and the list in RESULTS_DIR: the routed repair's swaps go
# onto 6_1_routed.odb, and the hold ECO's onto the 6_1_fill.odb that it wrote. The result is 6_1_fill.odb.

read_db $::env(RESULTS_DIR)/$::env(ECO_APPLY_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap each listed cell in place, keeping its wires
set swaps [open $::env(RESULTS_DIR)/$::env(ECO_APPLY_SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco: swapped $count cells"

# Name every port's net after its port
# port_buffers.tcl moves an output port onto its buffer's new net, and the old net keeps the port's name on the
# driver's side. The written Verilog then reads that name as the port, so the driver and the buffer both drive
# it (9 tied outputs of the lane failed equivalence and structure so).
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other eq "NULL"} {
    continue
  }
  set port_net [$net getName]
  $other rename "${port_net}_source"
  $net rename $name
  incr renamed
}
puts "eco: named $renamed port nets after their ports"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
