# only the reset synchronizer has flops with a clear, and they stay off the chains
proc kept_flop {inst} {
  return [string match $::synchronizer_flop [[$inst getMaster] getName]]
}

# the same swap as the cluster's, less the synchronizer
proc swap_top_flops {twins scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![dict exists $twins $master] || [kept_flop $inst]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# serpentine order as in the cluster, chains numbered from the first top chain
proc stitch_top_chains {first chains band} {
  set block [ord::get_db_block]
  set band_dbu [to_dbu $band]
  set keyed {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  set count [llength $ordered]
  if {$count < $chains} { error "only $count scan flops for $chains chains" }
  set lengths {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first + $chain}]
    set size [expr {$count / $chains + ($chain < $count % $chains)}]
    set previous [net_of_port "scan_in\[$port\]"]
    foreach entry [lrange $ordered $start [expr {$start + $size - 1}]] {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $previous
      set previous [net_of_pin $inst QN]
    }
    set out [$block findBTerm "scan_out\[$port\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL"} { remove_if_dangling $tied }
    lappend lengths $size
    incr start $size
  }
  return $lengths
}
