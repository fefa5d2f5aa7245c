# Port skew trim on the routed database, for a level that sets ECO_PORT_TOLERANCE (ps)
#
# Sign-off holds every register on a port path within 5% of the period (46.85 ps) of the mean register arrival.
# This step times the routed wires at the slow corner after the insertion-delay trim of eco_trim.tcl, and swaps
# the leaf buffer of each leaf net whose earliest register arrives more than ECO_PORT_TOLERANCE before the mean of
# all registers to the slower RVT flavour. A swap keeps the footprint and the wires, and it is kept only when it
# brings that leaf nearer the mean. The leaf is judged on all of its registers, not only those on port paths. The
# swaps are added to 6_eco_trim.txt, which eco_repair.tcl applies before its own timing. A late leaf is only
# reported: its buffer is the fastest flavour of the tree already.
# In the final lane's first routed run of the leaf-reach tree, the eight leaves of one branch of clk_regs arrived
# 46.5 to 50.9 ps before the mean at SS, and sign-off failed port skew on 16 of 831 port registers.
set tolerance $::env(ECO_PORT_TOLERANCE)
set eco_spef 6_eco_port.spef
source [file dirname [info script]]/eco_session.tcl

# The mean slow arrival of all registers (ps), and the earliest register of each leaf net, by leaf net
proc port_leaf_arrivals {} {
  lassign [::clock_arrival::measure $::env(CTS_ROOT_PORT)] name pins means
  set earliest [dict create]
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set time [sta::time_sta_ui [dict get $corners slow]]
    set key [$net getName]
    if {![dict exists $earliest $key] || $time < [dict get $earliest $key]} {
      dict set earliest $key $time
    }
  }
  return [list [sta::time_sta_ui [dict get $means slow]] $earliest]
}

lassign [port_leaf_arrivals] mean earliest
puts [format "eco: mean register arrival %.1f ps at the slow corner, tolerance %.1f ps" $mean $tolerance]
set swaps {}
dict for {net_name time} $earliest {
  if {$time > $mean + $tolerance} {
    puts [format "eco:   %s late by %.1f ps (reported only)" $net_name [expr {$time - $mean}]]
    continue
  }
  if {$time >= $mean - $tolerance} {
    continue
  }
  set driver [clock_net_driver [$block findNet $net_name]]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    puts [format "eco:   %s early by %.1f ps has no leaf buffer" $net_name [expr {$mean - $time}]]
    continue
  }
  set inst [$driver getInst]
  set old [$inst getMaster]
  regsub {_[A-Z]+$} [$old getName] "_R" new_name
  set new [[ord::get_db] findMaster $new_name]
  if {$new eq "NULL" || $new eq $old} {
    puts [format "eco:   %s early by %.1f ps, its buffer is RVT already" $net_name [expr {$mean - $time}]]
    continue
  }
  lappend swaps [list $inst $old $new $net_name $time]
}

# Swap them all, then keep each swap that brought its leaf nearer the mean
foreach swap $swaps {
  lassign $swap inst old new
  $inst swapMaster $new
}
lassign [port_leaf_arrivals] after_mean after
set handle [open $trim_file a]
set kept 0
foreach swap $swaps {
  lassign $swap inst old new net_name time
  set moved [dict get $after $net_name]
  if {abs($moved - $after_mean) >= abs($time - $mean)} {
    $inst swapMaster $old
    puts [format "eco:   %s kept at %s: %+.1f ps before, %+.1f ps after" $net_name [$old getName] \
      [expr {$time - $mean}] [expr {$moved - $after_mean}]]
    continue
  }
  puts $handle [list [$inst getName] [$new getName]]
  incr kept
  puts [format "eco:   %s: %s to %s, earliest register %+.1f -> %+.1f ps from the mean" $net_name \
    [$inst getName] [$new getName] [expr {$time - $mean}] [expr {$moved - $after_mean}]]
}
close $handle
lassign [port_leaf_arrivals] mean earliest
set worst 0.0
dict for {net_name time} $earliest {
  set worst [expr {max($worst, $mean - $time)}]
}
puts [format "eco: %d leaf buffers to RVT; the earliest register is %.1f ps before the mean %.1f ps" $kept $worst \
  $mean]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
