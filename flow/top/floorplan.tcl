source flow/top/load.tcl
source flow/top/settings.tcl

read_netlist $build_dir/synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by master
set clusters {}
set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $cluster_master} {
    lappend clusters $inst
  } elseif {$master eq $store_master} {
    lappend stores $inst
  }
}
if {[llength $clusters] != 4 || [llength $stores] != [llength $store_orient]} {
  error "expected 4 $cluster_master and [llength $store_orient] $store_master, found [llength $clusters] and [llength $stores]"
}
set cluster_width [expr {double([[[lindex $clusters 0] getMaster] getWidth]) / $dbu}]
set cluster_height [expr {double([[[lindex $clusters 0] getMaster] getHeight]) / $dbu}]
set store_width [expr {double([[[lindex $stores 0] getMaster] getWidth]) / $dbu}]
set store_height [expr {double([[[lindex $stores 0] getMaster] getHeight]) / $dbu}]

# die from the cluster outline
set die_width [snap [expr {2 * ($side_margin + $cluster_width) + $spine}] 0.054]
set die_height [snap [expr {$south_channel + 2 * $cluster_height + $west_band + $north_margin}] 0.27]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, cluster %.3f x %.3f um" $die_width $die_height $cluster_width $cluster_height]

# cluster columns
set middle [expr {$die_height / 2.0}]
set west_x $side_margin
set east_x [expr {$side_margin + $cluster_width + $spine}]
set column_y(sw) $south_channel
set column_y(nw) [expr {$south_channel + $cluster_height + $west_band}]
set column_y(se) [expr {$middle - $east_channel / 2.0 - $cluster_height}]
set column_y(ne) [expr {$middle + $east_channel / 2.0}]
foreach inst $clusters {
  set name [$inst getName]
  if {![regexp {(sw|nw|se|ne)$} $name -> corner]} {
    error "cannot tell the position of cluster $name"
  }
  if {[string index $corner 1] eq "w"} {
    set x $west_x
    set orient R0
  } else {
    set x $east_x
    set orient MY
  }
  place_macro -macro_name $name -location [list [snap $x 0.054] [snap $column_y($corner) 0.27]] -orientation $orient
}

# edges of the placed columns
foreach inst $clusters {
  regexp {(sw|nw|se|ne)$} [$inst getName] -> corner
  set edge($corner) [$inst getBBox]
}
set band_low [expr {double([$edge(sw) yMax]) / $dbu - $west_pin_reach}]
set band_high [expr {double([$edge(nw) yMin]) / $dbu + $west_pin_reach}]
set spine_left [expr {double([$edge(sw) xMax]) / $dbu}]
set spine_right [expr {double([$edge(se) xMin]) / $dbu}]

# Store pairs in the spine, pins facing into each pair's channel. The west
# half of the pairs is placed from the spine's west edge and the east half
# from its east edge, so that the middle gap stays at the die centre.
set store_y [snap [expr {$middle - $store_height / 2.0}] 0.27]
set pairs [expr {[llength $stores] / 2}]
set pair_step [expr {2 * $store_width + $store_pair_channel + $store_pair_gap}]
set store_x {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {$pair < $pairs / 2} {
    set shift [expr {$pair * $pair_step}]
    lappend store_x [expr {$spine_left + $store_side_gap + $shift}] \
      [expr {$spine_left + $store_side_gap + $shift + $store_width + $store_pair_channel}]
  } else {
    set shift [expr {($pairs - 1 - $pair) * $pair_step}]
    lappend store_x [expr {$spine_right - $store_side_gap - 2 * $store_width - $store_pair_channel - $shift}] \
      [expr {$spine_right - $store_side_gap - $store_width - $shift}]
  }
}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stores] {
  place_macro -macro_name [$inst getName] -location [list [snap [lindex $store_x $index] 0.054] $store_y] \
    -orientation [lindex $store_orient $index]
  incr index
}

# rows and taps, with no rows east of the spine, where nothing is placed
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set row_end [expr {round($spine_right * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $row_end} continue
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set sites [expr {($row_end - $x) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set_routing_layers -signal M2-$top_signal_layer

source flow/top/grid.tcl

# Logic belongs in the spine and the west band. Soft blockages keep the placer
# out of the west margins and the south channel, which the clock tree still
# needs later.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set keep_out [list \
  [list $core_left $core_bottom $spine_left [expr {double([$edge(sw) yMin]) / $dbu}]] \
  [list $core_left [expr {double([$edge(nw) yMax]) / $dbu}] $spine_left $core_top] \
  [list $core_left $core_bottom [expr {double([$edge(sw) xMin]) / $dbu}] $band_low] \
  [list $core_left $band_high [expr {double([$edge(nw) xMin]) / $dbu}] $core_top]]
foreach box $keep_out {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# pins by interface
proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return $names
}
set west_ports [port_names [get_ports {s_model_* s_feat_* reg_*}]]
set south_ports [port_names [get_ports {m_score_* scan_*}]]
set corner_ports [port_names [get_ports {core_clk core_rst_n}]]
# Where set, the register port, whose outputs have the least time from the
# port edge, keeps its pins to the band between the clusters, with rows for
# its port cells beside them. Beside a cluster only the side margin is left.
if {$register_pins_in_band} {
  set west_ports [port_names [get_ports {s_model_* s_feat_*}]]
  set_io_pin_constraint -pin_names [port_names [get_ports reg_*]] \
    -region left:[expr {$band_low + $west_pin_reach}]-[expr {$band_high - $west_pin_reach}]
}
set_io_pin_constraint -pin_names $west_ports -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $south_ports -region bottom:$spine_left-$spine_right
set_io_pin_constraint -pin_names $corner_ports -region bottom:1.0-[expr {1.0 + $clock_pin_span}]
place_pins -hor_layers $west_pin_layers -ver_layers $south_pin_layers -corner_avoidance 0.5

write_stage floorplan
