# Metal-only change: the router's own DRC on the spliced wiring, around the rerouted nets
#
# In the routing session (metal_eco_route.py) the held nets are special wires, and the router's corner-spacing
# rule does not see special shapes: on the final lane, a rerouted tie net stood 8 nm from a held net's corner on
# M2, which the same DRC finds once the held nets are regular wires again. Each violation that involves a
# rerouted net is written as a routing blockage (layer and box in DBU, grown by METAL_ECO_BLOCK_GROW_DBU) to
# METAL_ECO_DIR/new_blocks.txt, for the next routing session. The file is empty when no such violation is left.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_ECO_DIR)/spliced.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grow $::env(METAL_ECO_BLOCK_GROW_DBU)

# The rerouted nets, and the box around their new wires (metal_eco_route.py), grown by 1 um
set handle [open $::env(METAL_ECO_DIR)/touched_nets.txt]
set touched [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
set handle [open $::env(METAL_ECO_DIR)/touched_box.txt]
set box [string trim [read $handle]]
close $handle
if {[llength $box] != 4} {
  error "metal_eco: no box in touched_box.txt"
}
lassign $box x0 y0 x1 y1
set box [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
puts "metal_eco: checking the box [lmap value $box {expr {$value / double($dbu)}}] um"
set report $::env(METAL_ECO_DIR)/check_drc.rpt
file delete $report
drt::check_drc -box $box -output_file $report -marker_name metal_eco
if {![file exists $report]} {
  error "metal_eco: the router's DRC wrote no report"
}

# Read the violations: type, sources, box and layer
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
set out [open $::env(METAL_ECO_DIR)/new_blocks.txt w]
set total 0
set ours 0
foreach line $lines {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    incr total
    set sources {}
    continue
  }
  if {[regexp {^\s*srcs: (.*)$} $line -> text]} {
    set sources [lmap source [split [string trim $text] " "] {regsub {^net:} $source {}}]
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
      x0 y0 x1 y1 layer]} {
    set involved [lmap source $sources {if {$source in $touched} {set source} else continue}]
    if {![llength $involved]} {
      continue
    }
    incr ours
    set corners [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lassign $corners x0 y0 x1 y1
    puts $out [list $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    puts "metal_eco: $type on $layer at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] um: $sources"
    continue
  }
  if {[string trim $line] ne "" && ![regexp {^\s*(srcs|bbox|violation)} $line]} {
    error "metal_eco: unread line in the router's DRC report: $line"
  }
}
close $out
puts "metal_eco: $ours of $total violations in the box involve a rerouted net"
