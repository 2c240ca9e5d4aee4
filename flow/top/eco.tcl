source flow/top/load.tcl
source flow/top/settings.tcl

read_stage route
set block [ord::get_db_block]

# The deck flags a V0 whose M1 is wider than the cut across the M1 length
# (V0.M1.AUX.3). At each marker the router runs an M1 jog straight across the
# M1 bar of a pin, over the cell's own V0, which its own check accepts. Markers
# are the centres of the deck's boxes.
set markers {{141.561 34.695}}

proc pin_at {x y} {
  set point_x [to_dbu $x]
  set point_y [to_dbu $y]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {$point_x < [$box xMin] || $point_x > [$box xMax] || $point_y < [$box yMin] || $point_y > [$box yMax]} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} { continue }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M1"} { continue }
          set shape [$geometry getBox]
          $transform apply $shape
          if {[$shape intersects [odb::Point $point_x $point_y]]} {
            return [list $iterm $shape]
          }
        }
      }
    }
  }
  error "no signal pin on M1 at ($x, $y)"
}

# pin access at each marker
set eco_nets {}
set keepouts {}
set m1 [[[ord::get_db] getTech] findLayer M1]
set pitch [to_dbu 0.036]
foreach marker $markers {
  lassign [pin_at {*}$marker] iterm bar
  set net [$iterm getNet]
  puts "eco: ($marker) is [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
  lappend eco_nets $net

  # M1 is kept off the cut for one pitch on both sides of the bar, so that the
  # new access cannot cross the bar there. The keepouts are removed before the
  # database is written.
  set x [to_dbu [lindex $marker 0]]
  set y [to_dbu [lindex $marker 1]]
  set half [expr {$pitch / 2}]
  if {[$bar dx] >= [$bar dy]} {
    set sides [list [list [expr {$x - $half}] [expr {[$bar yMin] - $pitch}] [expr {$x + $half}] [$bar yMin]]       [list [expr {$x - $half}] [$bar yMax] [expr {$x + $half}] [expr {[$bar yMax] + $pitch}]]]
  } else {
    set sides [list [list [expr {[$bar xMin] - $pitch}] [expr {$y - $half}] [$bar xMin] [expr {$y + $half}]]       [list [$bar xMax] [expr {$y - $half}] [expr {[$bar xMax] + $pitch}] [expr {$y + $half}]]]
  }
  foreach side $sides {
    lappend keepouts [odb::dbObstruction_create $block $m1 {*}$side]
  }
}

# reroute the touched nets alone
set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
global_route -start_incremental
foreach net [lsort -unique $eco_nets] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_signal_layer \
  -verbose 1 -droute_end_iter $route_iterations
if {[file size $build_dir/eco_drc.rpt] > 0} {
  error "the router left markers in $build_dir/eco_drc.rpt"
}

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
write_stage eco
