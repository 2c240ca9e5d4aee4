source flow/top/load.tcl
source flow/top/settings.tcl
source flow/eco/settings.tcl
source flow/common/scan.tcl

read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer

remove_fillers
set start_insts [$block getInsts]
set start_count [llength $start_insts]
foreach inst $start_insts {
  dict set start_master $inst [[$inst getMaster] getName]
  dict set start_place $inst [$inst getLocation]
}

proc moved_start_cells {step} {
  set moved 0
  foreach inst $::start_insts {
    if {[$inst getLocation] ne [dict get $::start_place $inst]} { incr moved }
  }
  puts "eco: $moved start cells moved after $step"
  return $moved
}

# each net's pins before the change, to find the nets that need new wires
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} { dict set before [$net getName] [net_pins $net] }
}

global_route -start_incremental

# cells and nets of the change
proc new_inst {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  lappend ::new_insts $inst
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

# The database keeps the brackets of bus names escaped, as synthesis wrote
# them; patterns and the patch use plain names.
proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_one {pattern} {
  set found [lmap inst [$::block getInsts] { expr {[string match $pattern [plain_name $inst]] ? $inst : [continue]} }]
  if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
  return [lindex $found 0]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net eco_[string map {. _ / _ [ _ ] _ $ _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  $iterm connect $net
}

# the resynthesized cones, from flow/eco/cones.py
set new_insts {}
set new_registers {}
set patched [dict create]
set old_data {}
set replaced {}
set boundary_pins {}
set patch [open $::env(CONE_PATCH)]
foreach line [split [read $patch] \n] {
  if {$line eq ""} continue
  lassign $line kind name detail source
  switch $kind {
    register {
      if {![dict exists $scan_twin $detail]} { error "no scan twin for $detail" }
      set inst [new_inst [dict get $scan_twin $detail] [db_name $name]]
      lappend new_registers $inst
      dict set patched $name $inst
    }
    cell { dict set patched $name [new_inst $detail eco_[string trim $name _]] }
    replace {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "no release register $name" }
      dict set patched $name $inst
    }
    data {
      set inst [dict get $patched $name]
      lassign [split $source :] where what
      if {$where ne "new"} { error "patch line not understood: $line" }
      set iterm [$inst findITerm $detail]
      lappend old_data [$iterm getNet]
      $iterm disconnect
      $iterm connect [new_net eco_n[string trim $what _]]
      lappend replaced $inst
    }
    pin {
      if {![dict exists $patched $name]} { error "patch names unknown instance $name" }
      set inst [dict get $patched $name]
      lassign [split $source :] where what
      switch $where {
        new { set net [new_net eco_n[string trim $what _]] }
        inst {
          set slash [string last / $what]
          set driver [$block findInst [db_name [string range $what 0 [expr {$slash - 1}]]]]
          if {$driver eq "NULL"} { error "release instance [string range $what 0 [expr {$slash - 1}]] not found" }
          set net [output_net $driver [string range $what [expr {$slash + 1}] end]]
          lappend boundary_pins [$inst findITerm $detail]
        }
        port {
          set net [[$block findBTerm $what] getNet]
          lappend boundary_pins [$inst findITerm $detail]
        }
        default { error "patch line not understood: $line" }
      }
      connect $inst $detail $net
    }
    default { error "patch line not understood: $line" }
  }
}
close $patch
set cone_cells [expr {[llength $new_insts] - [llength $new_registers]}]
puts "eco: [llength $new_registers] registers and $cone_cells cone cells from the resynthesized netlist"
puts "eco: [llength $replaced] release registers take a new cone"

# The old cone of a register that takes a new one goes, as far as nothing
# else reads it.
proc sweep {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} return
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    lappend ::removed [$inst getName]
    dict set ::gone $inst 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { sweep $input }
    return
  }
  odb::dbNet_destroy $net
}
set removed {}
set gone [dict create]
foreach net $old_data { sweep $net }
set start_insts [lmap inst $start_insts { expr {[dict exists $gone $inst] ? [continue] : $inst} }]
puts "eco: [llength $removed] cells of old cones removed: $removed"

# scan enable of the new registers
set scan_enable [[$block findBTerm scan_en] getNet]
foreach register $new_registers {
  connect $register SE $scan_enable
  lappend boundary_pins [$register findITerm SE]
}

# The written read path change. The release's multiplexer reads 0 for the
# counters' words, so each read data bit only gains a term.
proc select_word {word pending read_word} {
  set positives {}
  set negatives [list [output_net $pending QN]]
  dict for {bit register} $read_word {
    if {($word >> $bit) & 1} {
      lappend negatives [output_net $register QN]
    } else {
      lappend positives [output_net $register QN]
    }
  }
  lappend positives [gate_tree NOR OR $negatives eco_sel_[format %03x $word]_low]
  return [gate_tree NAND AND $positives eco_sel_[format %03x $word]_n]
}

# one inverting gate over the nets, with non-inverting trees ahead of it where
# there are more than three
proc gate_tree {last tree nets name} {
  set level 0
  while {[llength $nets] > 3} {
    set next {}
    for {set index 0} {$index < [llength $nets]} {incr index 4} {
      set group [lrange $nets $index [expr {$index + 3}]]
      if {[llength $group] == 1} { lappend next $group; continue }
      set size [llength $group]
      set master [expr {$tree eq "AND" ? "AND${size}x1_ASAP7_75t_R" : "OR${size}x1_ASAP7_75t_R"}]
      if {$size == 2} { set master ${tree}2x2_ASAP7_75t_R }
      set gate [new_inst $master ${name}_${level}_$index]
      set pins {A B C D}
      foreach net $group pin [lrange $pins 0 [expr {$size - 1}]] { connect $gate $pin $net }
      set out [new_net ${name}_${level}_${index}_y]
      connect $gate Y $out
      lappend next $out
    }
    set nets $next
    incr level
  }
  set size [llength $nets]
  set master [expr {$size == 1 ? "INVx1_ASAP7_75t_R" : "${last}${size}x1_ASAP7_75t_R"}]
  set gate [new_inst $master $name]
  foreach net $nets pin [lrange {A B C} 0 [expr {$size - 1}]] { connect $gate $pin $net }
  set out [new_net ${name}_y]
  connect $gate Y $out
  return $out
}

set pending [find_one $eco_read_pending]
set read_word [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_register_port\.read_word_q\[(\d+)\]} [plain_name $inst] -> bit]} { dict set read_word $bit $inst }
}
if {[dict size $read_word] != 10} { error "found [dict size $read_word] read word bits" }
set selects [lmap word $eco_counter_words { select_word $word $pending $read_word }]
set ack_data [[[find_one $eco_ack_register] findITerm D] getNet]

set read_bits 0
for {set bit 0} {$bit < 32} {incr bit} {
  set counts [lmap counter $eco_counters { output_net [find_one "u_register_port.$counter.count_q\\\[$bit\\\]*"] QN }]
  set term [new_inst OAI22x1_ASAP7_75t_R eco_read_term_$bit]
  connect $term A1 [lindex $selects 0]
  connect $term A2 [lindex $counts 0]
  connect $term B1 [lindex $selects 1]
  connect $term B2 [lindex $counts 1]
  set term_net [new_net eco_read_term_${bit}_y]
  connect $term Y $term_net

  set register [find_one "u_register_slice.rdata_q\\\[$bit\\\]*"]
  set data [$register findITerm D]
  set old_data [$data getNet]
  $data disconnect
  set join [new_inst AO21x1_ASAP7_75t_R eco_read_join_$bit]
  connect $join A1 $ack_data
  connect $join A2 $term_net
  connect $join B $old_data
  set new_data [new_net eco_read_data_$bit]
  connect $join Y $new_data
  $data connect $new_data
  incr read_bits
}
puts "eco: read path changed on $read_bits bits"

# First places: each new cell at the mean of the placed pins that it shares
# nets with, repeated so that cells tied only to new cells follow them.
proc placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}
proc pull_places {movers rounds} {
  foreach inst $movers { dict set ::place $inst {} }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $movers {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > $::eco_pull_pins || [string match eco_read_term_*_y [$net getName]]} continue
        foreach other $pins {
          set cell [$other getInst]
          if {$cell eq $inst} continue
          if {[dict exists $::place $cell]} {
            if {[dict get $::place $cell] eq ""} continue
            lassign [dict get $::place $cell] x y
          } elseif {[placed $cell]} {
            lassign [$cell getLocation] x y
          } else continue
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {!$found} continue
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} { dict set ::place $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
    }
  }
  foreach inst $movers {
    if {[dict get $::place $inst] eq ""} { error "no place for [$inst getName]" }
    $inst setLocation {*}[dict get $::place $inst]
    $inst setPlacementStatus PLACED
  }
}
# The new registers start at the median place of the release registers
# that they work with, and the new logic is pulled in around them. Every
# net between the spine and the west band passes the gap between the west
# clusters, so the counters stay on the side of most of their pins.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set place [dict create]
foreach register $new_registers {
  foreach {pattern beside} $eco_anchors {
    if {![string match $pattern [plain_name $register]]} continue
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {![string match $beside [plain_name $inst]]} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} { error "no instance matches $beside" }
    dict set place $register [list [median $xs] [median $ys]]
    $register setLocation [median $xs] [median $ys]
    $register setPlacementStatus PLACED
    break
  }
  if {![dict exists $place $register]} { error "no anchor for [$register getName]" }
}
pull_places [lmap inst $new_insts { expr {[lsearch -exact $new_registers $inst] < 0 ? $inst : [continue]} }] $eco_pull_rounds

# A new pin on a buffered signal takes the copy whose driver is nearest.
proc buffer_copies {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [lsearch $::new_insts $inst] >= 0} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} { lappend found {*}[buffer_copies $out] }
  }
  return $found
}
proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [[$driver getInst] getLocation] }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { return [list $x $y] }
  }
  return ""
}
set moved_pins 0
foreach iterm $boundary_pins {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set best $net
  set best_distance ""
  foreach copy [buffer_copies $net] {
    set where [driver_place $copy]
    if {$where eq ""} continue
    lassign $where cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
    incr moved_pins
  }
}
puts "eco: $moved_pins new pins moved to a nearer buffered copy"

# The placer spreads the new cells among the held start cells, from the
# first places, by their wires and the room that the rows have.
proc hold_start_cells {} {
  foreach inst $::start_insts {
    dict set ::status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
proc free_start_cells {} {
  foreach inst $::start_insts { $inst setPlacementStatus [dict get $::status $inst] }
}
hold_start_cells
global_placement -incremental -skip_io -density $eco_density
free_start_cells
if {[moved_start_cells "global placement"]} { error "start cells moved" }

# Clock: each new register takes the nearest leaf of its group that has
# room, so no clock buffer is added or moved.
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_clock_(\w+)_tap$} [$net getName] -> group]} {
    dict lappend leaves $group $net
  }
}
set leaf_added [dict create]
foreach register $new_registers {
  set group ""
  foreach {pattern name} $eco_clock_groups {
    if {[string match $pattern [plain_name $register]]} { set group $name; break }
  }
  if {$group eq "" || ![dict exists $leaves $group]} { error "no clock group for [$register getName]" }
  lassign [$register getLocation] x y
  set best ""
  foreach leaf [dict get $leaves $group] {
    set driver [[$leaf getFirstOutput] getInst]
    set limit [expr {[dict exists $eco_leaf_limit [[$driver getMaster] getName]] ? [dict get $eco_leaf_limit [[$driver getMaster] getName]] : 0}]
    if {[llength [$leaf getITerms]] - 1 >= $limit} continue
    if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= $eco_leaf_sinks} continue
    lassign [$driver getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf with room for [$register getName]" }
  connect $register CLK $best
  dict incr leaf_added $best
}
dict for {leaf added} $leaf_added {
  puts "eco: clock [$leaf getName] +$added sinks, now [expr {[llength [$leaf getITerms]] - 1}]"
}

# Scan: the new registers are shared out over the top chains so that they
# stay within one flop of each other, each share between the two
# consecutive flops of its chain nearest to it.
# the scan input that a net reaches, directly or through buffers
proc next_scan_input {net depth} {
  set buffered {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend buffered [[$inst findITerm Y] getNet] }
  }
  if {$depth == 0} { return "" }
  foreach out $buffered {
    set found [next_scan_input $out [expr {$depth - 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

proc reaches_port {net name depth} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] { string map {\\[ [ \\] ]} [$bterm getName] }] $name] >= 0} { return 1 }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $name [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc chain_flops {port} {
  set net [[$::block findBTerm $port] getNet]
  set flops {}
  set end [string map {scan_in scan_out} $port]
  for {set step 0} {$step < 100000} {incr step} {
    if {[reaches_port $net $end 16]} { return $flops }
    set si [next_scan_input $net 16]
    if {$si eq ""} { error "chain $port ends at net [$net getName]" }
    set inst [$si getInst]
    lappend flops [list $inst $si]
    set net [[$inst findITerm QN] getNet]
  }
  error "chain $port does not end"
}

set first_top_chain [expr {4 * $cluster_chains}]
set chains {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set flops [chain_flops "scan_in\[[expr {$first_top_chain + $chain}]\]"]
  set sum_y 0.0
  foreach entry $flops { set sum_y [expr {$sum_y + [lindex [[lindex $entry 0] getLocation] 1]}] }
  lappend chains [list $chain $flops [expr {$sum_y / [llength $flops]}]]
}
set lengths [lmap entry $chains { llength [lindex $entry 1] }]
puts "eco: top chains before $lengths"
set quota [lrepeat $top_chains 0]
for {set added 0} {$added < [llength $new_registers]} {incr added} {
  set shortest 0
  for {set chain 1} {$chain < $top_chains} {incr chain} {
    if {[lindex $lengths $chain] + [lindex $quota $chain] < [lindex $lengths $shortest] + [lindex $quota $shortest]} {
      set shortest $chain
    }
  }
  lset quota $shortest [expr {[lindex $quota $shortest] + 1}]
}
set by_y [lsort -real -index 1 [lmap register $new_registers { list $register [lindex [$register getLocation] 1] [lindex [$register getLocation] 0] }]]
set start 0
foreach entry [lsort -real -index 2 $chains] {
  lassign $entry chain flops
  set count [lindex $quota $chain]
  if {$count == 0} continue
  set share [lmap item [lrange $by_y $start [expr {$start + $count - 1}]] { lindex $item 0 }]
  incr start $count
  set sum_x 0
  set sum_y 0
  foreach register $share {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set best ""
  foreach item $flops {
    lassign [[lindex $item 0] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  lassign $best next_flop next_si
  set feed [$next_si getNet]
  $next_si disconnect
  set order {}
  set here [$next_flop getLocation]
  set left $share
  while {[llength $left]} {
    lassign $here hx hy
    set next [lindex [lsort -integer -index 1 [lmap register $left {
      lassign [$register getLocation] x y
      list $register [expr {abs($x - $hx) + abs($y - $hy)}]
    }]] 0 0]
    lappend order $next
    set here [$next getLocation]
    set left [lsearch -all -inline -not -exact $left $next]
  }
  foreach register [lreverse $order] {
    connect $register SI $feed
    set feed [output_net $register QN]
  }
  $next_si connect $feed
  puts "eco: chain [expr {$first_top_chain + $chain}] takes $count new flops before [$next_flop getName]"
}
set lengths [lmap entry $chains { expr {[llength [lindex $entry 1]] + [lindex $quota [lindex $entry 0]]} }]
puts "eco: top chains after $lengths"

# legal sites for the new cells, with every start cell held
# A site kept free beside each new cell leaves the router a way into its
# pins without moving the wires of its neighbours.
proc legalize {} {
  set start [dict create]
  foreach inst $::start_insts { dict set start $inst 1 }
  set names [lmap inst [$::block getInsts] { expr {[dict exists $start $inst] ? [continue] : [$inst getName]} }]
  set_placement_padding -instances [get_cells $names] -left $::eco_padding -right $::eco_padding
  hold_start_cells
  detailed_placement
  free_start_cells
  check_placement
}
global_connect
legalize
moved_start_cells "the first legalization"

# Repair of the new paths alone: no start cell and no release net whose pins
# stay the same may change.
foreach inst $start_insts {
  dict set held $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
hold_start_cells
estimate_parasitics -placement
repair_design
moved_start_cells "design repair"
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
moved_start_cells "setup repair"
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
moved_start_cells "hold repair"
free_start_cells
foreach inst $start_insts { $inst setDoNotTouch [dict get $held $inst] }
foreach net $held_nets { $net setDoNotTouch 0 }
global_connect
legalize
if {[moved_start_cells "the second legalization"]} { error "start cells moved" }

set changed 0
foreach inst $start_insts {
  if {[[$inst getMaster] getName] ne [dict get $start_master $inst]} { incr changed }
}
if {$changed} { error "repair changed $changed start cells" }

if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
  write_db $build_dir/eco_placed.odb
  exit
}

# new wires for the new nets and for every net whose pins changed
set rerouted 0
set added_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $before $name]} {
    incr added_nets
    continue
  }
  if {[dict get $before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "eco: $added_nets new nets, $rerouted release nets with new pins"
global_route -end_incremental

# the release nets that keep their pins are held, so that the router gives
# way around their wires rather than moving them
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || [$net isDoNotTouch]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -verbose 1 -droute_end_iter $route_iterations
foreach net $held_nets { $net setDoNotTouch 0 }
if {[file size $build_dir/eco_drc.rpt] > 0} {
  error "the router left markers in $build_dir/eco_drc.rpt"
}

set added [expr {[llength [$block getInsts]] - $start_count}]
set start [dict create]
foreach inst $start_insts { dict set start $inst 1 }
set listing [open $build_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start $inst]} { puts $listing [$inst getName] }
}
close $listing
set report [open $build_dir/eco.rpt w]
puts $report "new_registers [llength $new_registers]"
puts $report "cone_cells $cone_cells"
puts $report "registers_with_new_cones [llength $replaced]"
puts $report "cells_removed [llength $removed] $removed"
puts $report "cells_added $added"
puts $report "new_nets $added_nets"
puts $report "release_nets_with_new_pins $rerouted"
puts $report "top_chains $lengths"
close $report
write_stage eco
