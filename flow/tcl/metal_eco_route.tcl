# Metal-only change, routing with every other net held

# The router moves neighbouring wires and clock trunks even when they are FIXED or dont_touch, so every net that
# the change does not touch is made special here, with its shapes as special wires, and stands as an obstacle.
# This runs on a database read from DEF: the same conversion on the routed .odb crashed.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_ECO_DIR)/patched.def
set block [ord::get_db_block]

# Read the nets to route
set handle [open $::env(METAL_ECO_DIR)/touched_nets.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle
foreach name $touched {
  if {[$block findNet $name] eq "NULL"} {
    error "metal_eco: no net $name in patched.def"
  }
}

# Hold the other nets as special wires
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      foreach box [odb::dbShape_getViaBoxes $shape] {
        odb::dbSBox_create $special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        incr shapes
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_eco: held $held nets as $shapes special shapes"

# Route the touched nets alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(METAL_ECO_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set unrouted {}
foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "metal_eco: nets left unrouted: $unrouted"
}
write_def $::env(METAL_ECO_DIR)/routed.def
puts "metal_eco: routed [llength $touched] nets"
