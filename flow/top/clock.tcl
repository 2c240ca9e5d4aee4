source flow/top/load.tcl
source flow/top/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/top/ports.tcl

read_stage place
read_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# A clock buffer placed by hand, which drives a new net of the given name. The
# cell takes the name with a suffix, because a netlist reader refuses a cell
# and a net of one name.
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation [to_dbu [snap $x 0.054]] [to_dbu [snap $y 0.27]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

# a run of trunk buffers from one point to another, one every stride
proc add_trunk_run {prefix from_x from_y to_x to_y input} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_stride)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set x [expr {$from_x + $share * ($to_x - $from_x)}]
    set y [expr {$from_y + $share * ($to_y - $from_y)}]
    set net [add_clock_buffer ${prefix}_$step $::trunk_buffer $x $y $net]
  }
  return $net
}

proc add_tap {group x y input} {
  return [add_clock_buffer clock_${group}_tap $::tap_buffer $x $y $input]
}

# the store clock pin behind a clock gate, or none
proc gated_store_pin {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::store_master} { return $iterm }
  }
  return ""
}

# sinks by group, the registers of the output ports apart from those of the inputs
set clock_net [[$block findBTerm core_clk] getNet]
set output_registers [output_port_registers $early_outputs]
set feed_registers [lmap inst [logic_neighbours $output_registers $neighbour_depth] { $inst getName }]
set output_registers [lmap inst $output_registers { $inst getName }]
set sinks {core {} feed {} spine {} cluster {} west_in {} west_out {} south_in {} south_out {} store {}}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set group [$inst getGroup]
  if {$master eq $cluster_master} {
    dict lappend sinks cluster $iterm
  } elseif {$master eq $store_master || [gated_store_pin $inst] ne ""} {
    dict lappend sinks store $iterm
  } elseif {$group ne "NULL" && [$group getName] in {west_ports south_ports}} {
    set side [lindex [split [$group getName] _] 0]
    set kind [expr {[$inst getName] in $output_registers ? "out" : "in"}]
    dict lappend sinks ${side}_$kind $iterm
  } elseif {[$inst getName] in $feed_registers || ([info exists spare_feed_pattern] && [llength [lmap pattern $spare_feed_pattern { expr {[string match $pattern [$inst getName]] ? 1 : [continue]} }]])} {
    dict lappend sinks feed $iterm
  } elseif {[string match $cluster_port_registers [$inst getName]]} {
    dict lappend sinks spine $iterm
  } else {
    dict lappend sinks core $iterm
  }
}
dict for {group members} $sinks {
  puts "clock sinks $group [llength $members]"
  foreach iterm $members { $iterm disconnect }
}

# places from the floorplan
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $cluster_master} continue
  regexp {(sw|nw|se|ne)$} [$inst getName] -> position
  set edge($position) [$inst getBBox]
}
set spine_left [to_microns [$edge(sw) xMax]]
set spine_middle [expr {([to_microns [$edge(sw) xMax]] + [to_microns [$edge(se) xMin]]) / 2.0}]
set die [$block getDieArea]
set die_middle [expr {[to_microns [$die yMax]] / 2.0}]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set pin_x [to_microns $pin_x]
set west_box [lindex [[$block findRegion west_ports] getBoundaries] 0]
set south_box [lindex [[$block findRegion south_ports] getBoundaries] 0]

# trunk, east in the south channel to the spine's foot and one wire north to the die centre
set trunk_cells {}
set trunk_nets {}
set start_x [expr {$pin_x + 3.0}]
set start [add_clock_buffer clock_trunk_0 $trunk_buffer $start_x $trunk_east_y $clock_net]
set foot [add_trunk_run clock_east $start_x $trunk_east_y $spine_middle $trunk_east_y $start]

# The cluster star leaves the trunk beside the top's root instead of below
# it, one buffer earlier, so that the clusters stay within the skew limit of
# the early port registers.
set root [add_clock_buffer clock_root $trunk_buffer [expr {$spine_middle - 1.5}] $die_middle $foot]

# The four cluster pins are few and far apart, so their branch is built by hand
# as a star from the centre to a buffer beside each pin, which a tree of its
# own would only make deeper.
# With two taps, each column's pair has a star of its own.
if {[info exists cluster_taps] && $cluster_taps == 2} {
  set star(1.0) [add_clock_buffer clock_cluster_west_tap $cluster_tap_buffer [expr {$spine_middle + 0.6}] [expr {$die_middle + 1.0}] $foot]
  set star(-1.0) [add_clock_buffer clock_cluster_east_tap $cluster_tap_buffer [expr {$spine_middle + 0.6}] [expr {$die_middle - 1.0}] $foot]
} else {
  set cluster_tap [add_clock_buffer clock_cluster_tap $cluster_tap_buffer [expr {$spine_middle + 0.6}] [expr {$die_middle - 1.0}] $foot]
  set star(1.0) $cluster_tap
  set star(-1.0) $cluster_tap
}
foreach iterm [dict get $sinks cluster] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set side [expr {[$inst getOrient] eq "R0" ? 1.0 : -1.0}]
  set driver_x [expr {[to_microns $x] + $side * ($macro_halo + 1.5) - ($side < 0 ? 1.2 : 0.0)}]
  set name [string map {u_cluster clock_cluster} [$inst getName]]
  $iterm connect [add_clock_buffer $name $trunk_buffer $driver_x [to_microns $y] $star($side)]
}
set ruled_names [lmap net $trunk_nets { $net getName }]
set branch_start [llength $ruled_names]

# The hop from each star buffer to its cluster pin stays at plain width,
# because a wide wire onto the M6 pin breaks the rectangle rule.
set pin_hops [lmap iterm [dict get $sinks cluster] { string map {u_cluster clock_cluster} [[$iterm getInst] getName] }]
set ruled_names [lmap name $ruled_names { expr {$name in $pin_hops ? [continue] : $name} }]

# branches to the port registers, west along the west band and south down the spine
set west_x [expr {([to_microns [$west_box xMin]] + [to_microns [$west_box xMax]]) / 2.0}]
set west_y [expr {([to_microns [$west_box yMin]] + [to_microns [$west_box yMax]]) / 2.0}]
set south_x [expr {([to_microns [$south_box xMin]] + [to_microns [$south_box xMax]]) / 2.0}]
set south_y [expr {([to_microns [$south_box yMin]] + [to_microns [$south_box yMax]]) / 2.0}]
# Where the die centre lies far east of the west edge, the west band's groups
# leave the trunk ahead of the spine's foot, at the west column's inner edge,
# and rise there to the band. From the root they would reach the register
# port's outputs too late for its due time.
if {$west_clock_from_trunk} {
  set branch_x [expr {$spine_left - $west_branch_inset}]
  set west [add_trunk_run clock_west $branch_x $trunk_east_y $branch_x $west_y $start]
} else {
  set west [add_trunk_run clock_west $spine_middle $die_middle [expr {$west_x + $trunk_stride / 2.0}] $west_y $root]
}
# The south branch runs one M7 strap gap east of the trunk, because a gap
# holds one wire of the trunk rule and two broke M7 spacing.
set south_column [expr {$spine_middle + $strap_m7_pitch / 2.0}]
set south [add_trunk_run clock_south $south_column $die_middle $south_column [expr {$south_y + $trunk_stride / 2.0}] $root]
set branch_names [concat $pin_hops [lmap net [lrange $trunk_nets $branch_start end] { $net getName }]]

# each edge has a tap for its input registers and one for its output registers
set tap_net(west_in) [add_tap west_in $west_x [expr {$west_y + 1.0}] $west]
set tap_net(west_out) [add_tap west_out $west_x [expr {$west_y - 1.0}] $west]
set tap_net(south_in) [add_tap south_in [expr {$south_x - 1.0}] $south_y $south]
set tap_net(south_out) [add_tap south_out [expr {$south_x + 1.0}] $south_y $south]
set tap_net(core) [add_tap core [expr {$spine_middle - 0.6}] [expr {$die_middle + 1.0}] $root]
set tap_net(spine) [add_tap spine [expr {$spine_middle - 0.6}] [expr {$die_middle - 1.0}] $root]
if {$west_clock_from_trunk} {
  set tap_net(feed) [add_tap feed [expr {$branch_x - 1.2}] [expr {$west_y + 1.0}] $west]
} else {
  set tap_net(feed) [add_tap feed [expr {$spine_middle - 1.8}] [expr {$die_middle - 1.0}] $root]
}
# an edge without early outputs has no tap for them
set tap_groups {}
foreach group {core feed spine west_in west_out south_in south_out} {
  if {![llength [dict get $sinks $group]]} {
    puts "clock $group: no sinks, no tap"
    set tap [[$tap_net($group) getFirstOutput] getInst]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $tap]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $tap_net($group)]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net($group)
    continue
  }
  lappend tap_groups $group
}
foreach group $tap_groups {
  foreach iterm [dict get $sinks $group] { $iterm connect $tap_net($group) }
}

# Trunk rule and layers. The deck forbids M6 and M7 wires at an even multiple of
# the least width, so the trunk takes the next width of the LEF's table (5x)
# at twice the wide-wire spacing, in place of a plain double width. The port's
# own net stays plain, since a wide wire onto the pin breaks the M7 rectangle
# rule, and so do the short branches to the port registers.
create_ndr -name clock_trunk -width [list M6:M7 $trunk_width] -spacing [list M6:M7 $trunk_spacing]
foreach name $ruled_names { assign_ndr -ndr clock_trunk -net $name }
keep_trunk_layers [concat $ruled_names $branch_names] $clock_trunk_layers
puts "clock trunk: [llength $trunk_cells] buffers, ruled nets $ruled_names, branches $branch_names"

detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
set_dont_touch [lmap inst $trunk_cells { $inst getName }]

# trees below the taps, and their pads further down, may take a flavour
# that the rest of the design may not
unset_dont_use [concat $clock_buffers $pad_buffer]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [lmap group $tap_groups { $tap_net($group) getName }] \
  -buf_list $clock_buffers -max_skew $clock_max_skew

# The builder sizes each tree's buffers from its own estimates. Where that
# leaves a group later than its lead allows, its tree takes a stronger buffer
# at every level.
foreach {group master} $clock_upsized_trees {
  set upsized 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_clock_${group}_tap [$inst getName]]} {
      $inst swapMaster [$db findMaster $master]
      incr upsized
    }
  }
  puts "clock $group: $upsized tree buffers now $master"
}

# The store SRAMs stay off the macro tree. Each gets a buffer of its own beside
# its clock pin, fed from the net ahead of the nearest leaf of the register
# tree, so that it is clocked with the top's registers. Its pin load on a leaf
# would slow the flops' edges there beyond the clock slew limit.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getPlacementStatus] eq "FIRM"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] getGroup] eq "NULL"} {
      lappend leaves [$driver getInst]
      break
    }
  }
}
set index 0
foreach iterm [dict get $sinks store] {
  set pin [gated_store_pin [$iterm getInst]]
  if {$pin eq ""} { set pin $iterm }
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1.0 : -1.0}]
  set driver_x [expr {[to_microns $x] + $side * ($macro_halo + 1.5)}]

  # A store clocked by access keeps its gate, which takes the buffer's place.
  if {$pin ne $iterm} {
    set gate [$iterm getInst]
    $gate swapMaster [$db findMaster $store_clock_gate]
    $gate setLocation [to_dbu [snap $driver_x 0.054]] [to_dbu [snap [to_microns $y] 0.27]]
    $gate setPlacementStatus PLACED
    # Where set, the two gates of a pair share a buffer in their channel, so
    # that the tree's net sees one small input for them. Their clock pins
    # load 6 fF each, and two pairs on one net of the register tree, up to
    # 40 um from its driver, slowed its edges past the clock slew limit.
    if {$store_pair_buffer ne ""} {
      set channel [format %.3f [snap $driver_x 0.054]]
      if {![info exists pair_net($channel)]} {
        set pair_net($channel) [add_clock_buffer clock_store_pair_[array size pair_net] $store_pair_buffer \
          $driver_x [expr {[to_microns $y] + 1.08}] $feed]
      }
      $iterm connect $pair_net($channel)
    } else {
      $iterm connect $feed
    }
    puts "store clock [[$pin getInst] getName] gated by [$gate getName] beside [$best getName], [format %.1f [to_microns $best_distance]] um away"
    incr index
    continue
  }
  set net [add_clock_buffer clock_store_$index [[$best getMaster] getName] $driver_x [to_microns $y] $feed]
  $iterm connect $net
  puts "store clock [[$iterm getInst] getName] beside [$best getName], [format %.1f [to_microns $best_distance]] um away"
  incr index
}
detailed_placement

# timing against the built tree
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc mean_latency {iterms} {
  if {![llength $iterms]} { error "a clock group has no sinks" }
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# The cluster's own tree as its slow view gives it, read from the late rise
# table at the slew that reaches its clock pin.
proc cluster_insertion {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set pin [string first {pin("core_clk")} $text]
  if {$pin < 0 || ![regexp -start $pin {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "no clock tree delay on core_clk in $view"
  }
  set values [split $values ,]
  if {[llength $values] == 1} { return [lindex $values 0] }
  set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} { error "no index for $template in $view" }
  set index [split $index ,]
  set last [expr {[llength $index] - 1}]
  for {set at 0} {$at < $last - 1 && $slew > [lindex $index $at+1]} {incr at} {}
  set low [lindex $index $at]
  set share [expr {($slew - $low) / double([lindex $index $at+1] - $low)}]
  return [expr {[lindex $values $at] + $share * ([lindex $values $at+1] - [lindex $values $at])}]
}

proc mean_slew {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# The top's registers are balanced against the clusters' registers, not their
# pins. The tree builder sees only the pins, so each tap gets plain buffers in
# front of it until its registers reach their share of that latency.
set cluster_pins [dict get $sinks cluster]
# The routed star of wide wires reaches the cluster pins later than its
# placement estimate, by the lag measured on the extracted layout.
set cluster_registers [expr {[mean_latency $cluster_pins] + $cluster_branch_lag \
  + [cluster_insertion $::env(CLUSTER_LIB_SS) [mean_slew $cluster_pins]]}]
if {![info exists south_in_lead]} {
  set south_in_lead $port_in_lead
}
foreach {group lead} [list core $core_lead feed $feed_lead spine $spine_lead west_in $port_in_lead south_in $south_in_lead \
  west_out $port_out_lead south_out $port_out_lead] {
  if {$group ni $tap_groups} continue
  set target [expr {$cluster_registers - $lead}]
  set tap [[$tap_net($group) getFirstOutput] getInst]
  lassign [$tap getLocation] x y
  set pads 0
  unset_dont_touch [$tap getName]
  while {[mean_latency [dict get $sinks $group]] < $target - $pad_delay / 2.0 && $pads < $max_pads} {
    incr pads
    insert_buffer -buffer_cell $pad_buffer -load_pins [list [$tap getName]/A] \
      -location [list [to_microns $x] [expr {[to_microns $y] - 0.27 * $pads}]] -buffer_name clock_pad_$group
    estimate_parasitics -placement
  }
  set_dont_touch [$tap getName]
  puts [format "clock %s: %d pads, mean %.1f ps against %.1f" $group $pads [mean_latency [dict get $sinks $group]] $target]
}
set_dont_use $dont_use_cells
detailed_placement

proc latency_spread {iterms} {
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach iterm $iterms {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
  }
  return [list $low [expr {$sum / [llength $iterms]}] $high]
}
estimate_parasitics -placement
set report [open $build_dir/clock.rpt w]
puts $report [format "cluster_registers_ps %.1f" $cluster_registers]
foreach group [concat $tap_groups cluster store] {
  lassign [latency_spread [dict get $sinks $group]] low mean high
  puts $report [format "latency_%s_ps %.1f %.1f %.1f" $group $low $mean $high]
}
close $report

repair_setup $cts_setup_margin

# Setup repair takes out placement buffers on nets that meet timing, which
# left a 222 um net into the model queue behind one BUFx3. Slew is repaired
# again here, with a margin for extraction, so the router gets the buffers.
repair_design -slew_margin $cts_slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_stage clock
