# Flat timing across the hierarchy

# Take the run settings from the environment.
# Settings live in the array flat, because the SDC sets plain globals of its own (partitions, for one).
set flat(mode) $::env(FLAT_MODE)
set flat(corner) $::env(FLAT_CORNER)
set flat(reports) $::env(FLAT_REPORTS)
set flat(failures) {}
file mkdir $flat(reports)

proc fail {kind message} {
    lappend ::flat(failures) "$kind: $message"
    puts "flat_timing: FAIL $kind: $message"
}

# Run a read step with its messages kept in a log. With strict set, any warning fails the step.
proc capture {kind name strict body} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} message]
    set text [sta::redirect_string_end]
    set log [file join $::flat(reports) $name.log]
    set channel [open $log w]
    puts -nonewline $channel $text
    close $channel
    set warnings [regexp -all -line {^Warning} $text]
    if {$status} {
        fail $kind "$name: $message"
    } elseif {$strict && $warnings} {
        foreach line [lrange [regexp -all -inline -line {^Warning.*$} $text] 0 4] { puts "  $line" }
        fail $kind "$name: $warnings warnings, see $log"
    }
    puts "flat_timing: $name done, $warnings warnings"
    return [expr {!$status}]
}

proc to_ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Count the leaf loads that a driver reaches through its net
proc wire_loads {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr count }
        }
        $edges finish
    }
    return $count
}

# List the partitions that a driver's net enters and leaves again by their ports.
# A top port's pin has no net of its own, so its net is found by the port's name.
proc feed_throughs {pin} {
    set sides {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} { set net [get_nets -quiet [get_full_name $pin]] }
    if {$net in {"" NULL}} { return {} }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_hierarchical]} {
            dict lappend sides [get_full_name [$other instance]] [sta::pin_direction $other]
        }
    }
    $pins finish
    return [dict keys [dict filter $sides script {instance directions} {
        expr {"input" in $directions && "output" in $directions}
    }]]
}

# Name the group of a pin or instance: its partition, the top's block by the flattened name, or the rest of the top
set flat(blocks) {u_axi u_apb u_fill u_miss u_cdc u_reset}
proc group_of {name} {
    set instance [lindex [split $name /] 0]
    if {[dict exists $::flat(partitions) $instance]} { return $instance }
    set block [lindex [split $instance .] 0]
    return [expr {$block in $::flat(blocks) ? $block : "rest"}]
}

# Find the clock pin transition that a register or latch acts on
proc active_transition {pin} {
    set transition rise
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
    }
    return $transition
}

# Tell a spare flop from a design register by its own name and its clock pin tied low
proc spare_flop {pin} {
    return [expr {[regexp {^spare_\d+_flop\d+$} [get_name [$pin instance]]]
        && [sta::pin_sim_logic_value $pin] eq "0"}]
}

# Give the count, earliest early arrival, mean midpoint and latest late arrival of a list of registers
proc arrival_figures {pairs} {
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
    set middles [lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]
    return [list [llength $pairs] $earliest [expr {[tcl::mathop::+ {*}$middles] / [llength $pairs]}] $latest]
}

# Name each level's files. The first level is the top.
set flat(design) ""
set netlists {}
set parasitics {}
foreach level $::env(FLAT_LEVELS) {
    lassign [split $level =] module folder
    if {$flat(design) eq ""} { set flat(design) $module }
    lappend netlists [file join $folder 6_final.v]
    dict set parasitics $module [file join $folder 6_final_$flat(corner).spef]
}
set sdc $::env(FLAT_SDC)
set libraries $::env(FLAT_LIBS)
puts "flat_timing: $flat(design), mode $flat(mode), corner $flat(corner), [llength $libraries] libraries"

# Check every input before any is read
foreach path [concat $libraries $netlists [dict values $parasitics] [list $sdc]] {
    if {![file readable $path]} { fail input "missing $path" }
}
if {[llength $flat(failures)]} {
    puts "flat_timing: summary $flat(mode) $flat(corner) FAIL (missing input)"
    exit 1
}

# Read the corner's libraries
capture library liberty 0 {
    foreach library $libraries { read_liberty $library }
}

# Read and link the netlists
capture link verilog 1 {
    foreach netlist $netlists { read_verilog $netlist }
}
if {![capture link link 1 { link_design $flat(design) }]} {
    puts "flat_timing: summary $flat(mode) $flat(corner) FAIL (no design)"
    exit 1
}

# Find the partition instances by their module
set flat(partitions) {}
dict for {module spef} $parasitics {
    if {$module eq $flat(design)} continue
    set instances [get_cells -quiet -filter "ref_name == $module" *]
    if {![llength $instances]} { fail link "no instance of $module in $flat(design)" }
    foreach instance $instances { dict set flat(partitions) [get_full_name $instance] $module }
}
puts "flat_timing: [llength [get_cells -hierarchical *]] instances, partitions [dict keys $flat(partitions)]"

# Read the top's parasitics, then each partition's below its instance.
# The top goes first because a net that crosses a boundary is joined to the top's network, and a later read
# of the top would replace the partitions' part of it.
capture parasitics spef_$flat(design) 1 {
    read_spef [dict get $parasitics $flat(design)]
}
dict for {instance module} $flat(partitions) {
    capture parasitics spef_$instance 1 {
        read_spef -path $instance [dict get $parasitics $module]
    }
}

# Release the clock gates that constants hold open, also each time the SDC sets a case value, so that its port
# delays already see the registers behind them.
# With ENA or SE held at 1, OpenSTA takes the condition of the ICG's fall-only CLK to GCLK arc as true and disables
# the arc without a condition, the only one that passes a rising edge. Declaring the held pin don't-care keeps all
# three arcs. A generated clock on GCLK would not help, since its source latency is searched through the same arc.
set flat(held) {}
proc release_gates {args} {
    set pins {}
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*"] {
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne "CLK" && [sta::pin_sim_logic_value $pin] eq "1"} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins]} {
        set_logic_dc $pins
        lappend ::flat(held) {*}$pins
    }
}
release_gates

# Read the constraints with the clock tree built, so that port delays refer to the propagated mean arrival
set ::clock_tree_built 1
trace add execution set_case_analysis leave release_gates
capture constraints sdc 0 {
    read_sdc $sdc
}
trace remove execution set_case_analysis leave release_gates
release_gates
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        puts "flat_timing: propagating [get_name $clock]"
        set_propagated_clock $clock
    }
}

# Check the released gates
if {[llength $flat(held)]} {
    set gates {}
    foreach pin $flat(held) {
        if {[sta::pin_sim_logic_value $pin] ne "X"} {
            fail clocks "[get_full_name $pin] still reads [sta::pin_sim_logic_value $pin] after set_logic_dc"
        }
        dict incr gates [group_of [get_full_name $pin]]
    }
    puts "flat_timing: [llength $flat(held)] clock gate pins held at 1 set don't-care\
        ([join [lmap {group count} $gates { format "%s %d" $group $count }] {, }]), each with warning 1521 in sdc.log"
}

# Derate the SRAMs by 10% as the partitions do, because their views are typical only.
# The top's derate on the partition instances reaches no leaf cell in a flat netlist.
set srams [get_lib_cells -quiet {*/fakeram*}]
if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}

# Update timing
sta::worst_slack_cmd max
puts "flat_timing: timing updated"


# Report the worst paths
puts "\nWorst setup path"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
puts "\nWorst hold path"
report_checks -path_delay min -fields {slew cap fanout} -digits 1
puts "\nWorst endpoint of each path group"
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1

# Write the group paths and the violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > [file join $flat(reports) setup.rpt]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > [file join $flat(reports) hold.rpt]
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end -digits 1 \
    > [file join $flat(reports) setup_violators.rpt]
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end -digits 1 \
    > [file join $flat(reports) hold_violators.rpt]
report_clock_latency -digits 1 > [file join $flat(reports) clock_latency.rpt]

# Collect slack, TNS and violating endpoints
set figures {}
foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack_cmd $side]
    dict set figures $check wns [expr {$wns > 1e20 ? "none" : [to_ps $wns]}]
    dict set figures $check tns [to_ps [sta::total_negative_slack_cmd $side]]
    dict set figures $check violations [sta::endpoint_violation_count $side]
}

# Find each register's clock and the time of the clock edge that it captures on
set clock_of {}
foreach clock [all_clocks] {
    foreach edge {rise fall} {
        set time [sta::time_sta_ui [$clock time $edge]]
        foreach pin [all_registers -${edge}_clock [get_name $clock] -clock_pins] {
            dict set clock_of [get_full_name $pin] [list [get_name $clock] $time]
        }
    }
}

# Measure the clock arrival at every register clock pin by group.
# A register whose active edge never arrives, or that no clock reaches, has no setup or hold check, so it is
# counted as unclocked. Spare flops, whose clock pins are tied low until a metal-only change uses one, are
# counted apart and not timed.
set arrivals {}
set unclocked {}
set spares {}
set registers 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group [group_of $name]
    if {![dict exists $clock_of $name] && [spare_flop $pin]} {
        dict incr spares $group
        continue
    }
    incr registers
    if {![dict exists $clock_of $name]} {
        dict incr unclocked [list none $group]
        continue
    }
    lassign [dict get $clock_of $name] clock edge_time
    set transition [active_transition $pin]
    set early [get_property $pin arrival_min_$transition]
    set late [get_property $pin arrival_max_$transition]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e20 || abs($late) > 1e20} {
        dict incr unclocked [list $clock $group]
        continue
    }
    dict lappend arrivals [list $clock $group] [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
}

# Tabulate the groups per clock, the top's own registers against the mean of every lane register
set clocks [lsort -unique [lmap key [concat [dict keys $arrivals] [dict keys $unclocked]] { lindex $key 0 }]]
set rows [list [format "%-6s %-9s %-8s %9s %9s %8s %8s %8s %8s" \
    clock level group registers unclocked min mean max offset]]
foreach clock $clocks {
    set lanes {}
    set own {}
    set own_lost 0
    dict for {key pairs} $arrivals {
        lassign $key name group
        if {$name ne $clock} continue
        if {![dict exists $flat(partitions) $group]} {
            lappend own {*}$pairs
        } elseif {[dict get $flat(partitions) $group] eq "dar_lane"} {
            lappend lanes {*}$pairs
        }
    }
    dict for {key count} $unclocked {
        if {[lindex $key 0] eq $clock && ![dict exists $flat(partitions) [lindex $key 1]]} { incr own_lost $count }
    }
    set lane_mean [expr {[llength $lanes] ? [lindex [arrival_figures $lanes] 2] : ""}]

    foreach group [concat $flat(blocks) rest all [dict keys $flat(partitions)]] {
        set level [expr {[dict exists $flat(partitions) $group] ? [dict get $flat(partitions) $group] : $flat(design)}]
        if {$group eq "all"} {
            set pairs $own
            set lost $own_lost
        } else {
            set key [list $clock $group]
            set pairs [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {}}]
            set lost [expr {[dict exists $unclocked $key] ? [dict get $unclocked $key] : 0}]
        }
        if {![llength $pairs]} {
            if {$lost} { lappend rows [format "%-6s %-9s %-8s %9d %9d" $clock $level $group 0 $lost] }
            continue
        }
        lassign [arrival_figures $pairs] count earliest mean latest
        set offset "-"
        if {$level eq $flat(design) && $lane_mean ne ""} { set offset [format %.1f [expr {$mean - $lane_mean}]] }
        lappend rows [format "%-6s %-9s %-8s %9d %9d %8.1f %8.1f %8.1f %8s" \
            $clock $level $group $count $lost $earliest $mean $latest $offset]
    }
}
puts "\nClock arrival at register clock pins (ps)"
foreach row $rows { puts $row }

# Write the table. Min and max are the earliest early and the latest late arrival, mean is over each register's
# midpoint, and offset is the mean less the mean of every lane register on the same clock.
set table [file join $flat(reports) clock_groups.txt]
if {[catch {
    set channel [open $table w]
    puts $channel "Clock arrival at register clock pins (ps), $flat(design) $flat(mode) $flat(corner)"
    foreach row $rows { puts $channel $row }
    close $channel
} message]} {
    fail groups "cannot write $table: $message"
}

# Judge the clocks
set lost_total [expr {[dict size $unclocked] ? [tcl::mathop::+ {*}[dict values $unclocked]] : 0}]
set clocked [expr {$registers - $lost_total}]
set spare_total [expr {[dict size $spares] ? [tcl::mathop::+ {*}[dict values $spares]] : 0}]
puts "flat_timing: $registers registers, $clocked clocked, $lost_total unclocked"
set spare_groups [join [lmap {group count} $spares { format "%s %d" $group $count }] {, }]
puts "flat_timing: $spare_total spare flops, clock tied low, not timed[expr {$spare_total ? " ($spare_groups)" : ""}]"
if {!$registers} {
    fail clocks "no register found"
} elseif {$lost_total} {
    set lost_groups {}
    dict for {key count} $unclocked { dict incr lost_groups [lindex $key 1] $count }
    fail clocks "$lost_total of $registers registers get no edge of their clock and so no check\
        ([join [lmap {group count} $lost_groups { format "%s %d" $group $count }] {, }])"
}

# Sort the unannotated drivers. A driver with no load has no route and so no parasitics.
# A net that passes port to port through a partition joins two top nets, and OpenSTA keeps one parasitic
# network per top net, so the loads past that partition stay unannotated whatever files are read.
set annotation [file join $flat(reports) unannotated.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set counts [dict create unannotated 0 floating 0 partial 0 through 0]
set examples {}
set crossed {}
set section ""
set channel [open $annotation]
while {[gets $channel line] >= 0} {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port ne ""} { set pin [sta::get_port_pin $port] }
    }
    if {$section eq "unannotated"} {
        if {$pin ne "" && [wire_loads $pin] == 0} {
            dict incr counts floating
        } else {
            dict incr counts unannotated
            lappend examples $name
        }
        continue
    }
    set through [expr {$pin eq "" ? {} : [feed_throughs $pin]}]
    if {[llength $through]} {
        dict incr counts through
        foreach instance $through { dict incr crossed $instance }
    } else {
        dict incr counts partial
        lappend examples $name
    }
}
close $channel
puts "\nParasitics: [dict get $counts unannotated] loaded drivers unannotated,\
    [dict get $counts partial] partially annotated, [dict get $counts through] partially annotated past a\
    partition's feed-through, [dict get $counts floating] without load"
if {[dict get $counts unannotated] || [dict get $counts partial]} {
    foreach name [lrange $examples 0 9] { puts "  $name" }
    fail parasitics "[dict get $counts unannotated] unannotated and [dict get $counts partial] partially annotated\
        drivers, see $annotation"
}
if {[dict get $counts through]} {
    fail parasitics "[dict get $counts through] drivers reach loads past a port-to-port net in a partition\
        ([join [lmap {instance count} $crossed { format "%s %d" $instance $count }] {, }]), whose RC OpenSTA\
        leaves out, see $annotation"
}

# Judge the slack
foreach check {setup hold} {
    set wns [dict get $figures $check wns]
    if {$wns eq "none"} {
        fail timing "no constrained $check path"
    } elseif {$wns < 0} {
        fail timing "$check WNS $wns ps, TNS [dict get $figures $check tns] ps,\
            [dict get $figures $check violations] violating endpoints"
    }
}

# Write the summary line
set verdict [expr {[llength $flat(failures)] ? "FAIL" : "PASS"}]
set line [format "flat_timing: summary %-5s %-4s setup WNS %s TNS %s (%d)  hold WNS %s TNS %s (%d)  unannotated %d  past feed-throughs %d  clocked %d unclocked %d spare %d %s" \
    $flat(mode) $flat(corner) \
    [dict get $figures setup wns] [dict get $figures setup tns] [dict get $figures setup violations] \
    [dict get $figures hold wns] [dict get $figures hold tns] [dict get $figures hold violations] \
    [expr {[dict get $counts unannotated] + [dict get $counts partial]}] [dict get $counts through] \
    $clocked $lost_total $spare_total $verdict]
puts "\n$line"
set channel [open [file join $flat(reports) summary.txt] w]
puts $channel $line
foreach failure $flat(failures) { puts $channel "  $failure" }
close $channel
exit [expr {$verdict eq "PASS" ? 0 : 1}]
