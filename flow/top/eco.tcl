source flow/top/load.tcl
source flow/top/settings.tcl

read_stage route
set block [ord::get_db_block]
set m1 [[[ord::get_db] getTech] findLayer M1]
set pitch [to_dbu 0.036]
set marker_file $build_dir/route_drc.rpt

# pins and places of every net, to find the wires that a repair spoils
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Setup repair against the extracted layout, where a margin is set. The
# nets whose pins changed or moved are routed again, and the markers of
# that route take the place of the route stage's below.
set timing_nets 0
if {$eco_setup_margin ne ""} {
  set ::clock_tree_built 1
  read_mode func
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use_cells
  # a routed extraction given by the flow serves every corner
  if {[info exists ::env(ROUTED_SPEF)]} {
    foreach each $corners {
      read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $each] : {}}] $::env(ROUTED_SPEF)
    }
  } else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco_before.spef
    read_spef $build_dir/eco_before.spef
  }
  puts [format "eco: setup %.1f ps before repair" [worst_slack -max]]
  set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_shape $net]
  }

  set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
  global_route -start_incremental
  repair_setup $eco_setup_margin
  if {[info exists eco_hold_margin]} {
    puts [format "eco: hold %.1f ps before repair" [worst_slack -min]]
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  check_placement
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set kept [expr {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]}]
    if {$kept && ([$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2)} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr timing_nets
  }
  puts "eco: $timing_nets nets to route again after the repair"
  global_route -end_incremental
  if {$timing_nets} {
    set marker_file $build_dir/eco_timing_drc.rpt
    detailed_route -output_drc $marker_file -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
      -verbose 1 -droute_end_iter $route_iterations
  }
}

# Targets come from this layout alone, the nets of the router's own markers
# and every M1 wire that crosses an M1 bar of a pin of its own net. The deck
# reads such a jog over the cell's V0 as a cut narrower than its M1
# (V0.M1.AUX.3), which the router's check does not know.
set eco_nets {}
set marker_boxes {}
if {![file exists $marker_file]} { error "no router report $marker_file" }
set file [open $marker_file]
foreach line [split [read $file] \n] {
  foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "router marker on unknown net $name" }
    lappend eco_nets $net
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend marker_boxes [list $x0 $y0 $x1 $y1]
  }
}
close $file
set router_nets [llength [lsort -unique $eco_nets]]

# Rerouting the marked net alone can leave the same marker, so every net with
# wiring within a micrometre of a marker is routed again with it.
proc wire_boxes {wire} {
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    lappend found [$shape getBox]
  }
  return $found
}
set near {}
foreach marker $marker_boxes {
  lassign $marker x0 y0 x1 y1
  lappend near [odb::Rect [to_dbu [expr {$x0 - 1.0}]] [to_dbu [expr {$y0 - 1.0}]] [to_dbu [expr {$x1 + 1.0}]] [to_dbu [expr {$y1 + 1.0}]]]
}
if {[llength $near]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    foreach box [wire_boxes [$net getWire]] {
      if {[lsearch -exact [lmap area $near { $area overlaps $box }] 1] >= 0} {
        lappend eco_nets $net
        break
      }
    }
  }
}

# M1 keepouts one pitch deep on both sides of each crossed bar, in the
# crossing's column, so that the new route cannot take the same jog. They are
# removed before the database is written.
proc m1_segments {wire} {
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $::m1} continue
    lappend found [$shape getBox]
  }
  return $found
}

set keepouts {}
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set bars {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m1} continue
        set shape [$geometry getBox]
        $transform apply $shape
        lappend bars $shape
      }
    }
  }
  if {![llength $bars]} continue
  foreach wire [m1_segments [$net getWire]] {
    foreach bar $bars {
      if {![$wire overlaps $bar]} continue
      set along_bar [expr {[$bar dx] >= [$bar dy]}]
      set along_wire [expr {[$wire dx] >= [$wire dy]}]
      if {$along_bar == $along_wire} continue
      incr crossings
      lappend eco_nets $net
      if {$along_bar} {
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set half [expr {$pitch / 2}]
        lappend keepouts [odb::dbObstruction_create $block $m1 [expr {$x - $half}] [expr {[$bar yMin] - $pitch}] [expr {$x + $half}] [$bar yMin]]
        lappend keepouts [odb::dbObstruction_create $block $m1 [expr {$x - $half}] [$bar yMax] [expr {$x + $half}] [expr {[$bar yMax] + $pitch}]]
      } else {
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        set half [expr {$pitch / 2}]
        lappend keepouts [odb::dbObstruction_create $block $m1 [expr {[$bar xMin] - $pitch}] [expr {$y - $half}] [$bar xMin] [expr {$y + $half}]]
        lappend keepouts [odb::dbObstruction_create $block $m1 [$bar xMax] [expr {$y - $half}] [expr {[$bar xMax] + $pitch}] [expr {$y + $half}]]
      }
    }
  }
}
set eco_nets [lsort -unique $eco_nets]
puts "eco: $router_nets nets at router markers, $crossings M1 crossings of pin bars, [llength $eco_nets] nets to route again"
foreach net $eco_nets { puts "eco: [$net getName]" }

# reroute the touched nets alone
if {[llength $eco_nets]} {
  set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
  global_route -start_incremental
  foreach net $eco_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -verbose 1 -droute_end_iter $route_iterations
  if {[file size $build_dir/eco_drc.rpt] > 0} {
    error "the router left markers in $build_dir/eco_drc.rpt"
  }
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

set report [open $build_dir/eco.rpt w]
puts $report "router_marker_nets $router_nets"
puts $report "pin_bar_crossings $crossings"
puts $report "rerouted_nets [llength $eco_nets]"
puts $report "repair_rerouted_nets $timing_nets"
close $report
write_stage eco
