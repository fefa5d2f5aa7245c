# Spare cells for metal-only changes, after global placement and the scan stitch
#
# Clusters of spare gates and one spare scan flop are set FIXED on the rows, spread over the level's logic region
# so that every placed cell has a cluster within SPARE_REACH_UM. The cluster count is the larger of what the
# reach needs and SPARE_SHARE of the standard-cell area. Every input, the flop's clock, data, scan input and scan
# enable among them, is tied low through the cluster's own tie cell; outputs are left open. The gates and the tie
# cell are dont_touch. The flop is left free, since a dont_touch flop stops the tree builder; its clock pin is on
# the tie net, so the tree builder and the scan stitch never see it. Names: spare_<cluster>_<kind><index>, the tie
# cell spare_<cluster>_tielo and its net spare_<cluster>_tie (flow/spare_cells.py and the checks find them so).
#
# Settings: SPARE_SHARE (area fraction), SPARE_REACH_UM, SPARE_VT (cell flavour suffix), SPARE_CHANNEL_UM (a gap
# narrower than this between two macros or partitions is a channel, where no cluster stands).
# A cluster takes two rows, 3.4 um wide, so that it fits the 6.2 um between the keep-outs of the descriptor
# partition's SRAM pairs and the 3.5 um between the taps of its edge strips, where much of its logic stands.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set share $::env(SPARE_SHARE)
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set vt $::env(SPARE_VT)
set channel [expr {round($::env(SPARE_CHANNEL_UM) * $dbu)}]
set report_path $::env(REPORTS_DIR)/spares.txt

# The cluster, west to east in its lower row, then in its upper row: kind, cell, count
# Inverters and a buffer: polarity fixes and a long wire; NAND2, NOR2, AOI21, OAI21 and AOI22: control terms and
# two-way selects; XOR2, XNOR2 and MAJ: an adder or compare bit (sum and carry); one scan flop of the design's kind.
set mix {
  {
    inv   INVx2   2
    buf   BUFx4   1
    nand2 NAND2x1 2
    nor2  NOR2x1  2
    aoi21 AOI21x1 1
    xor2  XOR2x2  1
  }
  {
    oai21 OAI21x1 1
    aoi22 AOI22x1 1
    xnor2 XNOR2x2 1
    maj   MAJx2   1
    flop  SDFHx1  1
  }
}
set tie_master [$db findMaster "TIELOx1_ASAP7_75t_$vt"]
if {$tie_master eq "NULL"} {
  utl::error FLOW 960 "spares: no TIELOx1_ASAP7_75t_$vt"
}
set row_widths [list [$tie_master getWidth] 0]
set cluster_area [expr {double([$tie_master getWidth]) * [$tie_master getHeight]}]
set cluster_cells 1
foreach row_mix $mix row_index {0 1} {
  foreach {kind cell count} $row_mix {
    set master [$db findMaster "${cell}_ASAP7_75t_$vt"]
    if {$master eq "NULL"} {
      utl::error FLOW 961 "spares: no ${cell}_ASAP7_75t_$vt"
    }
    dict set masters $kind $master
    lset row_widths $row_index [expr {[lindex $row_widths $row_index] + $count * [$master getWidth]}]
    set cluster_area [expr {$cluster_area + $count * double([$master getWidth]) * [$master getHeight]}]
    incr cluster_cells $count
  }
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

proc spare_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Obstacles: macros and partitions, each with its keep-out, and placement blockages
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set halo [expr {round(2.16 * $dbu)}]
set hard {}
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend hard $b
  lappend obstacles [list [expr {[lindex $b 0] - $halo}] [expr {[lindex $b 1] - $halo}] \
    [expr {[lindex $b 2] + $halo}] [expr {[lindex $b 3] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep clusters off the pins where SPARE_PIN_MARGIN_UM asks for it
# The final lane's first routed run with spares overflowed at global route in the 6 um next to its west pins,
# where the feed-through band enters, with a cluster standing there.
set pin_margin [expr {[info exists ::env(SPARE_PIN_MARGIN_UM)] ? round($::env(SPARE_PIN_MARGIN_UM) * $dbu) : 0}]
if {$pin_margin > 0} {
  set die [$block getDieArea]
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
          south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        set b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $sides $side]} {
          lassign [dict get $sides $side] x0 y0 x1 y1
          set b [list [expr {min($x0, [lindex $b 0])}] [expr {min($y0, [lindex $b 1])}] \
            [expr {max($x1, [lindex $b 2])}] [expr {max($y1, [lindex $b 3])}]]
        }
        dict set sides $side $b
      }
    }
  }
  dict for {side b} $sides {
    lassign $b x0 y0 x1 y1
    lappend obstacles [list [expr {$x0 - $pin_margin}] [expr {$y0 - $pin_margin}] [expr {$x1 + $pin_margin}] \
      [expr {$y1 + $pin_margin}]]
  }
}

# A box is in a channel when the gap between the hard blocks on its two sides is narrower than the channel width
proc spare_in_channel {b hard channel} {
  lassign $b x0 y0 x1 y1
  set west {}; set east {}; set south {}; set north {}
  foreach h $hard {
    lassign $h hx0 hy0 hx1 hy1
    if {$hy0 < $y1 && $y0 < $hy1} {
      if {$hx1 <= $x0 && ($west eq {} || $hx1 > $west)} { set west $hx1 }
      if {$hx0 >= $x1 && ($east eq {} || $hx0 < $east)} { set east $hx0 }
    }
    if {$hx0 < $x1 && $x0 < $hx1} {
      if {$hy1 <= $y0 && ($south eq {} || $hy1 > $south)} { set south $hy1 }
      if {$hy0 >= $y1 && ($north eq {} || $hy0 < $north)} { set north $hy0 }
    }
  }
  expr {($west ne {} && $east ne {} && $east - $west < $channel) ||
        ($south ne {} && $north ne {} && $north - $south < $channel)}
}

# Design cells to be covered: placed standard cells outside channels, by their centres
set std_area 0.0
set points {}
set point_names {}
set in_channel 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} continue
  set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  set b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[spare_in_channel $b $hard $channel]} {
    incr in_channel
    continue
  }
  lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend point_names [$inst getName]
}
set by_area [expr {int(ceil($share * $std_area / $cluster_area))}]

# Rows by their y, and the fixed cells already on each row
set rows {}
set row_height 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Candidate cluster places: both rows inside the core and clear of fixed cells, off obstacles and channels
# Places go every 20 sites along each free stretch and at both of its ends, so that a cluster can fill a strip
# between two taps. The keep-outs are the clearance to the SRAMs and partitions.
set step_x [expr {20 * $site_width}]
set step_rows 4
set candidates {}
set row_ys [lsort -integer [dict keys $rows]]
for {set r 0} {$r + 1 < [llength $row_ys]} {incr r $step_rows} {
  set y [lindex $row_ys $r]
  set upper [lindex $row_ys [expr {$r + 1}]]
  if {$upper != $y + $row_height} continue
  set fixed {}
  foreach row_y [list $y $upper] {
    if {[dict exists $taken $row_y]} {
      set fixed [concat $fixed [dict get $taken $row_y]]
    }
  }
  set fixed [lsort -integer -index 0 $fixed]
  foreach segment [dict get $rows $y] {
    lassign $segment row rx0 rx1
    foreach upper_segment [dict get $rows $upper] {
      lassign $upper_segment upper_row ux0 ux1
      set x0 [expr {max($rx0, $ux0)}]
      set x1 [expr {min($rx1, $ux1)}]

      # Cut the stretch at the fixed cells
      set stretches {}
      set from $x0
      foreach span $fixed {
        lassign $span sx0 sx1
        if {$sx1 <= $from || $sx0 >= $x1} continue
        if {$sx0 > $from} { lappend stretches [list $from $sx0] }
        set from [expr {max($from, $sx1)}]
      }
      if {$from < $x1} { lappend stretches [list $from $x1] }

      foreach stretch $stretches {
        lassign $stretch a b
        set places {}
        for {set x $a} {$x + $cluster_width <= $b} {incr x $step_x} {
          lappend places $x
        }
        set last [expr {$x0 + (($b - $cluster_width - $x0) / $site_width) * $site_width}]
        if {$last >= $a} { lappend places $last }
        foreach x [lsort -integer -unique $places] {
          set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]
          set free 1
          foreach o $obstacles {
            if {[spare_overlap $box $o]} { set free 0; break }
          }
          if {!$free || [spare_in_channel $box $hard $channel]} continue
          lappend candidates [list $x $y]
        }
      }
    }
  }
}
if {![llength $candidates]} {
  utl::error FLOW 962 "spares: no place for a cluster in the logic region"
}

# Distance from a point to a cluster's box
proc spare_distance {px py cx cy width height} {
  set dx [expr {$px < $cx ? $cx - $px : ($px > $cx + $width ? $px - $cx - $width : 0)}]
  set dy [expr {$py < $cy ? $cy - $py : ($py > $cy + $height ? $py - $cy - $height : 0)}]
  expr {hypot($dx, $dy)}
}

# Cells with no candidate place within the reach, found through bins of candidates
set bin [expr {round(5.0 * $dbu)}]
set bins {}
foreach c $candidates {
  dict lappend bins [list [expr {[lindex $c 0] / $bin}] [expr {[lindex $c 1] / $bin}]] $c
}
set unreachable {}
set span [expr {int(ceil(double($reach) / $bin)) + 1}]
set i 0
foreach {px py} $points {
  set bx [expr {$px / $bin}]
  set by [expr {$py / $bin}]
  set found 0
  for {set dx -$span} {$dx <= $span && !$found} {incr dx} {
    for {set dy -$span} {$dy <= $span && !$found} {incr dy} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {![dict exists $bins $key]} continue
      foreach c [dict get $bins $key] {
        if {[spare_distance $px $py [lindex $c 0] [lindex $c 1] $cluster_width [expr {2 * $row_height}]] <= $reach} {
          set found 1
          break
        }
      }
    }
  }
  if {!$found} {
    dict set unreachable $i 1
  }
  incr i
}

# The free candidate nearest a target, whose row has room for the whole cluster beside the fixed cells and the
# other clusters
proc spare_free_near {target candidates taken others width height site_width} {
  foreach o $others {
    lassign $o ox oy
    foreach y [list $oy [expr {$oy + $height}]] {
      dict lappend taken $y [list $ox [expr {$ox + $width}]]
    }
  }
  set best {}
  set best_d 1e18
  foreach c $candidates {
    lassign $c cx cy
    set d [expr {hypot($cx + $width / 2.0 - [lindex $target 0], $cy + $height - [lindex $target 1])}]
    if {$d >= $best_d} continue
    set clash 0
    foreach y [list $cy [expr {$cy + $height}]] {
      if {![dict exists $taken $y]} continue
      foreach span [dict get $taken $y] {
        if {$cx < [lindex $span 1] && [lindex $span 0] < $cx + $width} {
          set clash 1; break
        }
      }
    }
    if {$clash} continue
    set best $c
    set best_d $d
  }
  return $best
}

# Each cell's nearest cluster and its distance
proc spare_assign {points clusters width height} {
  set owner {}
  set distances {}
  foreach {px py} $points {
    set best_d 1e18
    set best 0
    set k 0
    foreach c $clusters {
      set d [spare_distance $px $py [lindex $c 0] [lindex $c 1] $width $height]
      if {$d < $best_d} { set best_d $d; set best $k }
      incr k
    }
    lappend owner $best
    lappend distances $best_d
  }
  return [list $owner $distances]
}

# The farthest distance over the cells that can be reached, and over those that cannot
proc spare_worst {distances unreachable} {
  set reached 0.0
  set stranded 0.0
  set i 0
  foreach d $distances {
    if {[dict exists $unreachable $i]} {
      set stranded [expr {max($stranded, $d)}]
    } else {
      set reached [expr {max($reached, $d)}]
    }
    incr i
  }
  return [list $reached $stranded]
}

# Farthest-point spreading: start at the cells' centroid, then put each next cluster at the free place nearest
# the cell farthest from every cluster so far, until both the reach and the area share are met. A cell that the
# cluster put for it leaves beyond the reach has no free place near enough, and is reported, not aimed at again.
set n [expr {[llength $points] / 2}]
set sum_x 0.0; set sum_y 0.0
foreach {px py} $points { set sum_x [expr {$sum_x + $px}]; set sum_y [expr {$sum_y + $py}] }
set target [list [expr {$n ? $sum_x / $n : ([lindex $core_box 0] + [lindex $core_box 2]) / 2.0}] \
  [expr {$n ? $sum_y / $n : ([lindex $core_box 1] + [lindex $core_box 3]) / 2.0}]]
set target_index -1
set nearest {}
for {set i 0} {$i < $n} {incr i} { lappend nearest 1e18 }
set clusters {}
set worst 1e18
while {1} {
  set best [spare_free_near $target $candidates $taken $clusters $cluster_width $row_height $site_width]
  if {$best eq {}} {
    utl::error FLOW 963 "spares: no free place left after [llength $clusters] clusters"
  }
  lassign $best cx cy
  lappend clusters $best

  # Update each cell's distance to its nearest cluster
  set i 0
  foreach {px py} $points {
    set d [spare_distance $px $py $cx $cy $cluster_width [expr {2 * $row_height}]]
    if {$d < [lindex $nearest $i]} { lset nearest $i $d }
    incr i
  }
  if {$target_index >= 0 && [lindex $nearest $target_index] > $reach} {
    dict set unreachable $target_index 1
  }

  # Find the farthest cell still to aim at
  set worst 0.0
  set far -1
  for {set i 0} {$i < $n} {incr i} {
    if {[dict exists $unreachable $i]} continue
    if {[lindex $nearest $i] > $worst} { set worst [lindex $nearest $i]; set far $i }
  }
  if {[llength $clusters] >= $by_area && $worst <= $reach} break
  if {$far < 0} break
  set target [lrange $points [expr {2 * $far}] [expr {2 * $far + 1}]]
  set target_index $far
}
lassign [spare_worst $nearest $unreachable] worst stranded
set spread_worst $worst

# Relaxation: farthest-point spreading leaves clusters on the region's edges. Move each cluster, one at a time, to
# the free place nearest the centre of the cells that it serves, and keep the result while every cell that could be
# reached stays within the reach and no other cell gets farther than before.
if {$n > 0} {
  for {set round 0} {$round < 4} {incr round} {
    lassign [spare_assign $points $clusters $cluster_width [expr {2 * $row_height}]] owner
    set sums {}
    set i 0
    foreach {px py} $points {
      set k [lindex $owner $i]
      if {[dict exists $sums $k]} {
        lassign [dict get $sums $k] sx sy m
        dict set sums $k [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$m + 1}]]
      } else {
        dict set sums $k [list $px $py 1]
      }
      incr i
    }
    set moved $clusters
    dict for {k sum} $sums {
      lassign $sum sx sy m
      set others [lreplace $moved $k $k]
      set place [spare_free_near [list [expr {double($sx) / $m}] [expr {double($sy) / $m}]] $candidates $taken \
        $others $cluster_width $row_height $site_width]
      if {$place ne {}} {
        lset moved $k $place
      }
    }
    lassign [spare_assign $points $moved $cluster_width [expr {2 * $row_height}]] owner distances
    lassign [spare_worst $distances $unreachable] round_worst round_stranded
    if {$round_worst > $reach || $round_stranded > $stranded} break
    set clusters $moved
    set worst $round_worst
    set nearest $distances
  }
}

# Cells that no cluster could come near enough to, farthest first
set stranded_cells {}
dict for {i flag} $unreachable {
  lappend stranded_cells [list [lindex $point_names $i] [lindex $nearest $i] \
    [lindex $points [expr {2 * $i}]] [lindex $points [expr {2 * $i + 1}]]]
}
set stranded_cells [lsort -real -decreasing -index 1 $stranded_cells]

# Make the clusters: cells abutted west to east, the tie cell first, FIXED, in each row's orientation
set count 0
set index 0
set listing {}
set untouchable {}
set tie_nets {}
foreach c $clusters {
  lassign $c cx cy
  set prefix [format "spare_%02d" $index]
  set tie_net [odb::dbNet_create $block "${prefix}_tie"]
  $tie_net setSigType SIGNAL
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tielo"]
  $tie setOrient [[lindex [dict get $rows $cy] 0 0] getOrient]
  $tie setLocation $cx $cy
  $tie setPlacementStatus FIRM
  [$tie findITerm L] connect $tie_net
  lappend untouchable $tie
  set x [expr {$cx + [$tie_master getWidth]}]
  foreach row_mix $mix y [list $cy [expr {$cy + $row_height}]] {
    set orient [[lindex [dict get $rows $y] 0 0] getOrient]
    foreach {kind cell number} $row_mix {
      set master [dict get $masters $kind]
      for {set k 0} {$k < $number} {incr k} {
        set inst [odb::dbInst_create $block $master "${prefix}_$kind$k"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
          if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        if {$kind ne "flop"} {
          lappend untouchable $inst
        }
        set x [expr {$x + [$master getWidth]}]
        incr count
      }
    }
    set x $cx
  }
  lappend tie_nets $tie_net
  lappend listing [format "%s %.3f %.3f" $prefix [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  incr index
}

# Supplies of the new cells, by the block's global connection rules, which skip dont_touch cells (ODB-0383); then
# dont_touch on the gates, the tie cells and the tie nets
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set spare_area [expr {[llength $clusters] * $cluster_area / $dbu / $dbu}]
set design_area [expr {$std_area / $dbu / $dbu}]
set out [open $report_path w]
puts $out "spares: [llength $clusters] clusters of $cluster_cells cells (one tie cell), $count spare cells"
puts $out [format "spares: %.2f um2, %.2f%% of %.1f um2 of standard cells at global placement (share %.3f)" \
  $spare_area [expr {100.0 * $spare_area / $design_area}] $design_area $share]
puts $out [format "spares: farthest placed cell %.1f um from a cluster (reach %.1f um; %.1f um before relaxation), %d cells in channels left out" \
  [expr {$worst / $dbu}] [expr {$reach / $dbu}] [expr {$spread_worst / $dbu}] $in_channel]
puts $out [format "spares: %d cells with no free place within the reach, the farthest %.1f um from a cluster" \
  [llength $stranded_cells] [expr {[llength $stranded_cells] ? [lindex $stranded_cells 0 1] / $dbu : 0.0}]]
foreach cell [lrange $stranded_cells 0 9] {
  lassign $cell name distance x y
  puts $out [format "  %s at (%.2f, %.2f) um, %.1f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {$distance / $dbu}]]
}
puts $out "spares: cluster origins (um)"
foreach line $listing {
  puts $out "  $line"
}
close $out
puts [join [lrange [split [read [set f [open $report_path]]] "\n"] 0 3] "\n"]
close $f
if {($worst > $reach && $n > 0) || [llength $stranded_cells]} {
  utl::error FLOW 964 "spares: placed cells beyond the reach of every cluster (spares.txt)"
}
