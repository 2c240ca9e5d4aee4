source flow/top/settings.tcl

foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set changed [lsort -unique [split [string trim [read $file]]]]
close $file
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not in $::env(ECO_DEF)" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The router moves any regular wire that is in its way, FIXED or not, so
# every other net is held as a special net with its wiring as special wires.
proc hold_net {net} {
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set swire [odb::dbSWire_create $net FIXED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -sorted -exact $changed [$net getName]] >= 0} continue
  hold_net $net
  incr held
}
puts "eco route: [llength $changed] nets to route, $held held"

# Changed nets stay on M2 to M4, so that M5 and up keep their masks.
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M4"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -verbose
set marker_file [file rootname $::env(ECO_ROUTED)]_drc.rpt
source $::env(LAYOUT_HOOKS)
# A call that leaves markers is followed by up to two more, each going on
# from the wires of the one before.
route_between_held $marker_file M2 $top_layer $route_iterations
for {set round 1} {$round < 3 && [file size $marker_file] > 0} {incr round} {
  puts "eco route: markers left, routing again"
  route_between_held $marker_file M2 $top_layer $route_iterations
}
if {[file size $marker_file] > 0} { error "the router left markers in $marker_file" }

write_def $::env(ECO_ROUTED)
