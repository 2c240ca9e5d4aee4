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
  hold_wiring $net
}

proc hold_wiring {net} {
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

proc find_iterm {name} {
  set at [string last / $name]
  set inst_name [string range $name 0 [expr {$at - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm [string range $name [expr {$at + 1}] end]]
  if {$iterm eq "NULL"} { error "no pin $name" }
  return $iterm
}

# A branch net keeps its wiring as fixed shapes of its own. Only the load
# pin where the branch starts and the new pins stay on it, so that the
# router lays the branch alone; the others are joined again afterwards.
set branch_nets {}
set cut_pins {}
if {[info exists ::env(ECO_BRANCHES)]} {
  set file [open $::env(ECO_BRANCHES)]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    set words [split $line]
    set net [$block findNet [lindex $words 0]]
    if {$net eq "NULL"} { error "branch net [lindex $words 0] is not in $::env(ECO_DEF)" }
    set keep {}
    foreach {inst pin} [lrange $words 1 end] { lappend keep [find_iterm $inst/$pin] }
    if {[llength $keep] < 2} { error "branch of [$net getName] has no new pin" }
    hold_wiring $net
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $keep $iterm] >= 0} continue
      lappend cut_pins [list $iterm $net]
      $iterm disconnect
    }
    lappend branch_nets [$net getName]
  }
  close $file
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -sorted -exact $changed [$net getName]] >= 0
      || [lsearch -exact $branch_nets [$net getName]] >= 0} continue
  hold_net $net
  incr held
}
puts "eco route: [llength $changed] nets to route, [llength $branch_nets] branches, $held held"

# Markers on M1 between a branch net's own shapes and a pin cut off it,
# inside that pin's cell, are of this session alone: the pin joins the net
# again, and the final stage checks the spliced wiring whole.
proc unexpected_markers {marker_file} {
  global cut_pins
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $marker_file]
  set text [read $file]
  close $file
  set count 0
  foreach {all sources x0 y0 x1 y1 layer} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set expected 0
    foreach cut $cut_pins {
      lassign $cut iterm net
      set pin "iterm:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set box [[$iterm getInst] getBBox]
      set inside [expr {$x0 >= double([$box xMin]) / $scale && $y0 >= double([$box yMin]) / $scale
        && $x1 <= double([$box xMax]) / $scale && $y1 <= double([$box yMax]) / $scale}]
      set own 1
      foreach source $sources {
        if {$source ne "net:[$net getName]" && $source ne $pin} { set own 0 }
      }
      if {$layer eq "M1" && $inside && $own} { set expected 1 }
    }
    if {!$expected} {
      puts "eco route: marker $sources at ($x0, $y0) - ($x1, $y1) on $layer"
      incr count
    }
  }
  set markers [regexp -all {violation type:} $text]
  if {$markers != [llength [regexp -all -inline {on Layer} $text]]} { error "unparsed markers in $marker_file" }
  puts "eco route: $markers markers, $count not of the cut pins"
  return $count
}

# Changed nets stay on M2 to M4, so that M5 and up keep their masks.
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M4"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -verbose
set marker_file [file rootname $::env(ECO_ROUTED)]_drc.rpt
source $::env(LAYOUT_HOOKS)
# A call that leaves markers is followed by up to two more, each going on
# from the wires of the one before.
route_between_held $marker_file M2 $top_layer $route_iterations
for {set round 1} {$round < 3 && [unexpected_markers $marker_file] > 0} {incr round} {
  puts "eco route: markers left, routing again"
  route_between_held $marker_file M2 $top_layer $route_iterations
}
if {[unexpected_markers $marker_file] > 0} { error "the router left markers in $marker_file" }

foreach cut $cut_pins {
  lassign $cut iterm net
  $iterm connect $net
}
write_def $::env(ECO_ROUTED)
