# Spare cell groups for later metal-only changes. Each group is one row
# segment: a tie cell first, then the gates, then a scan flop. Every input is
# tied low, every output is left open, and the flop stays off the chains.
# Groups go where the logic is, in proportion to its area, and a few more go
# to the regions named in the settings.

proc spare_obstacles {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {![$master isBlock] && !$fixed} continue
    set box [$inst getBBox]
    set halo [expr {[$master isBlock] ? [to_dbu $::macro_halo] : 0}]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  # soft blockages too, which keep the clock trunk's channels clear
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

# logic cells that a group can stand among: placed standard cells that are
# neither fixed nor physical only
proc spare_logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    if {[$master getType] ne "CORE" || [llength [$inst getITerms]] < 2} continue
    lappend cells $inst
  }
  return $cells
}

# the kit's flavour that most logic cells near a point take
proc spare_flavour {cells x y radius} {
  set count(R) 0
  set count(L) 0
  foreach inst $cells {
    lassign [$inst getLocation] cx cy
    if {abs($cx - $x) + abs($cy - $y) > $radius} continue
    if {[regexp {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> flavour]} { incr count($flavour) }
  }
  return [expr {$count(L) > $count(R) ? "L" : "R"}]
}

# targets for the spread groups: a grid over the core, each bin's share of
# the logic area by largest remainder, placed at its logic's centroid
proc spare_spread_targets {block cells count bins} {
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $bins}]
  set height [expr {double([$core dy]) / $bins}]
  set total 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set column [expr {min($bins - 1, int(($x - [$core xMin]) / $width))}]
    set row [expr {min($bins - 1, int(($y - [$core yMin]) / $height))}]
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    set key $column,$row
    dict incr bin_count $key
    if {![info exists bin_area($key)]} { set bin_area($key) 0.0; set bin_x($key) 0.0; set bin_y($key) 0.0 }
    set bin_area($key) [expr {$bin_area($key) + $area}]
    set bin_x($key) [expr {$bin_x($key) + $area * $x}]
    set bin_y($key) [expr {$bin_y($key) + $area * $y}]
    set total [expr {$total + $area}]
  }
  set shares {}
  set given 0
  foreach key [array names bin_area] {
    set exact [expr {$count * $bin_area($key) / $total}]
    set whole [expr {int($exact)}]
    set groups($key) $whole
    incr given $whole
    lappend shares [list $key [expr {$exact - $whole}]]
  }
  foreach share [lsort -real -decreasing -index 1 $shares] {
    if {$given >= $count} break
    incr groups([lindex $share 0])
    incr given
  }
  set targets {}
  foreach key [lsort [array names groups]] {
    if {!$groups($key)} continue
    set cx [expr {$bin_x($key) / $bin_area($key)}]
    set cy [expr {$bin_y($key) / $bin_area($key)}]
    # two groups in a bin stand apart along its width
    for {set index 0} {$index < $groups($key)} {incr index} {
      set offset [expr {($index - ($groups($key) - 1) / 2.0) * $width / max(1, $groups($key))}]
      lappend targets [list [expr {$cx + $offset}] $cy]
    }
  }
  return $targets
}

# targets for a named region: its cells grouped around as many centres as
# it gets groups (a few rounds of k-means from points spread along the
# region's longer side), each group at its centre
proc spare_region_targets {cells pattern count} {
  set members {}
  foreach inst $cells {
    foreach each $pattern {
      if {[string match $each [$inst getName]]} { lappend members $inst; break }
    }
  }
  if {![llength $members]} { error "no cell matches spare region $pattern" }
  set points [lmap inst $members { $inst getLocation }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $along $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    array unset sum
    foreach point $points {
      set best 0
      set best_distance 1e18
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
      }
      lappend sum($best) $point
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {![info exists sum($index)]} { lappend moved [lindex $centres $index]; continue }
      set group $sum($index)
      lappend moved [list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]]
    }
    set centres $moved
  }
  return [list [llength $members] $centres]
}

# the nearest free row segment that holds a group, searched outwards from
# the target, nearest rows first
proc spare_segment {block x y width boxes} {
  set margin [to_dbu 0.108]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list $row [expr {abs([[$row getBBox] yMin] - $y)}]]
  }
  set best {}
  set best_cost 1e18
  foreach entry [lsort -integer -index 1 $rows] {
    lassign $entry row dy
    if {$dy >= $best_cost} break
    set box [$row getBBox]
    set row_boxes {}
    foreach each $boxes {
      if {[lindex $each 1] < [$box yMax] && [lindex $each 3] > [$box yMin]} { lappend row_boxes $each }
    }
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + $margin}]
    set last [expr {[$box xMax] - $margin - $width}]
    if {$last < $first} continue
    set start [expr {min(max($x - $width / 2, $first), $last)}]
    set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
    for {set shift 0} {$dy + $shift * $site < $best_cost} {incr shift} {
      set found 0
      foreach left [list [expr {$start + $shift * $site}] [expr {$start - $shift * $site}]] {
        if {$left < $first || $left > $last} continue
        if {[spare_overlaps [expr {$left - $margin}] [$box yMin] [expr {$left + $width + $margin}] [$box yMax] $row_boxes]} continue
        set best [list $row $left]
        set best_cost [expr {$dy + $shift * $site}]
        set found 1
        break
      }
      if {$found || ($start + $shift * $site > $last && $start - $shift * $site < $first)} break
    }
  }
  if {![llength $best]} { error "no free row segment for a spare group near [to_microns $x] [to_microns $y]" }
  return $best
}

# Creates the groups and writes the spare list. The flop's clock pin joins
# the given clock net; regions is a list of {name patterns groups}.
proc add_spares {spread bins regions clock_net list_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells [spare_logic_cells $block]
  set boxes [spare_obstacles $block]
  set targets {}
  foreach target [spare_spread_targets $block $cells $spread $bins] { lappend targets [list logic $target] }
  # A region may name a shorter group, for a channel too narrow for a whole one.
  foreach region $regions {
    lassign $region name pattern count gates
    lassign [spare_region_targets $cells $pattern $count] members region_targets
    puts "spares: region $name from $members cells, $count groups"
    foreach target $region_targets { lappend targets [list $name $target $gates] }
  }

  set list [open $list_file w]
  puts $list "# instance master group x_um y_um"
  set index 0
  set placed 0
  set area 0.0
  foreach entry $targets {
    lassign $entry region target gates
    lassign $target x y
    set group spare_${region}_$index
    set flavour [spare_flavour $cells $x $y [to_dbu 10.0]]
    set masters [list [list tie TIELOx1_ASAP7_75t_R]]
    if {$gates eq ""} {
      foreach {kind base} $::spare_gates { lappend masters [list $kind ${base}_ASAP7_75t_$flavour] }
      lappend masters [list flop $::spare_flop]
    } else {
      foreach {kind base} $gates { lappend masters [list $kind ${base}_ASAP7_75t_$flavour] }
    }
    set width 0
    foreach pair $masters {
      set master [$db findMaster [lindex $pair 1]]
      if {$master eq "NULL"} { error "no spare master [lindex $pair 1]" }
      incr width [$master getWidth]
    }
    lassign [spare_segment $block [expr {round($x)}] [expr {round($y)}] $width $boxes] row left
    set row_box [$row getBBox]
    set orient [$row getOrient]
    lappend boxes [list $left [$row_box yMin] [expr {$left + $width}] [$row_box yMax]]

    set tie_net ""
    set counts {}
    set at $left
    foreach pair $masters {
      lassign $pair kind name
      set master [$db findMaster $name]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master ${group}_$kind[expr {[dict get $counts $kind] - 1}]]
      $inst setOrient $orient
      $inst setLocation $at [$row_box yMin]
      $inst setPlacementStatus LOCKED
      incr at [$master getWidth]
      set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
      if {$kind eq "tie"} {
        set tie_net [odb::dbNet_create $block ${group}_low]
        [$inst findITerm L] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getName] eq "CLK"} { $iterm connect $clock_net } else { $iterm connect $tie_net }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
      }
      puts $list [format "%s %s %s %.3f %.3f" [$inst getName] $name $group [to_microns [lindex [$inst getLocation] 0]] [to_microns [$row_box yMin]]]
      incr placed
    }
    # held, or repair gives the flop's inputs ties of their own
    $tie_net setDoNotTouch 1
    incr index
  }
  close $list
  puts [format "spares: %d groups, %d cells, %.2f um2" $index $placed $area]
  return [list $index $placed $area]
}
