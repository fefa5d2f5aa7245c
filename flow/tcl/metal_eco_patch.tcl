# Metal-only change, netlist patch

read_db $::env(METAL_ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the register by its RTL name, with or without the suffix that synthesis gave its flop
set wanted [string map {[ \\[ ] \\]} $::env(METAL_ECO_REGISTER)]
set register [$block findInst $wanted]
if {$register eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string first "${wanted}\$_" [$inst getName]] == 0} {
      set register $inst
      break
    }
  }
}
if {$register eq "NULL"} {
  error "metal_eco: no register $::env(METAL_ECO_REGISTER)"
}
set data_pin [$register findITerm $::env(METAL_ECO_PIN)]
if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
  error "metal_eco: no connected pin $::env(METAL_ECO_PIN) on $::env(METAL_ECO_REGISTER)"
}
set data_net [$data_pin getNet]
lassign [$register getLocation] register_x register_y

# Pick the nearest cluster whose two inverters are still spare: inputs on its tie net, outputs open
proc metal_eco_free {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  expr {$input ne "NULL" && [string match spare_*_tie [$input getName]] && $output eq "NULL"}
}
set best {}
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_inv0$} [$inst getName] -> cluster]} continue
  set partner [$block findInst ${cluster}_inv1]
  if {![metal_eco_free $inst] || ![metal_eco_free $partner]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $register_x, $y - $register_y)}]
  if {$distance < $best_distance} {
    set best [list $inst $partner]
    set best_distance $distance
  }
}
if {$best eq {}} {
  error "metal_eco: no cluster with two spare inverters"
}
lassign $best first second
set tie_net [[$first findITerm A] getNet]
puts [format "metal_eco: %s/%s (%s) gets %s and %s, %.1f um away" $::env(METAL_ECO_REGISTER) \
  $::env(METAL_ECO_PIN) [$data_net getName] [$first getName] [$second getName] [expr {$best_distance / $dbu}]]

# Rewire: driver -> first inverter -> second inverter -> register pin
# The spares and their tie net are dont_touch, which stops connect and disconnect, so it is lifted for the edit.
foreach object [list $first $second $tie_net] {
  $object setDoNotTouch 0
}
set middle_net [odb::dbNet_create $block metal_eco_inverted]
set end_net [odb::dbNet_create $block metal_eco_restored]
$data_pin disconnect
[$first findITerm A] disconnect
[$first findITerm A] connect $data_net
[$first findITerm Y] connect $middle_net
[$second findITerm A] disconnect
[$second findITerm A] connect $middle_net
[$second findITerm Y] connect $end_net
$data_pin connect $end_net
foreach object [list $first $second $tie_net] {
  $object setDoNotTouch 1
}

# Take the wires off every net whose pins changed
set touched [list $data_net $middle_net $end_net $tie_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $::env(METAL_ECO_DIR)/touched_nets.txt w]
foreach net $touched {
  puts $handle [$net getName]
}
close $handle
write_def $::env(METAL_ECO_DIR)/patched.def
puts "metal_eco: wrote patched.def with [llength $touched] nets to route"
