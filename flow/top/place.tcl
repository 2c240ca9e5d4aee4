source flow/top/load.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/dft.tcl
source flow/top/ports.tcl

read_stage scan
read_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Port registers are held in a strip along their edge, so that each port
# path is a short wire and its budget is spent outside.
proc hold_near_edge {name ports box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  set insts {}
  foreach port $ports {
    lappend insts {*}[port_register $port]
  }
  foreach inst [lsort -unique $insts] {
    $group addInst $inst
    incr count
  }
  return $count
}
set core [$block getCoreArea]
set core_left [to_microns [$core xMin]]
set core_bottom [to_microns [$core yMin]]
set west_pins {}
set south_pins {}
set pin_low 1e9
set pin_high 0
set score_left 1e9
set score_right 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match scan_* $name] || [$term getNet] eq "NULL"} continue
  lassign [$term getFirstPinLocation] found x y
  if {[string match {s_model_*} $name] || [string match {s_feat_*} $name] || [string match {reg_*} $name]} {
    lappend west_pins $name
    set pin_low [expr {min($pin_low, [to_microns $y])}]
    set pin_high [expr {max($pin_high, [to_microns $y])}]
  } elseif {[string match {m_score_*} $name]} {
    lappend south_pins $name
    set score_left [expr {min($score_left, [to_microns $x])}]
    set score_right [expr {max($score_right, [to_microns $x])}]
  }
}
set held [hold_near_edge west_ports $west_pins \
  [list $core_left $pin_low [expr {$core_left + $port_depth}] $pin_high]]
incr held [hold_near_edge south_ports $south_pins \
  [list [expr {$score_left - $port_depth}] $core_bottom [expr {$score_right + $port_depth}] [expr {$core_bottom + $port_depth}]]]
puts "port registers held near their pins: $held"

global_placement -timing_driven -density $place_density

# Each output's register, gate and synchronizer move to its pin in LVT, and
# the legalizer only spreads them beside it.
set db [ord::get_db]
set at_pins 0
dict for {port cells} [output_port_cells] {
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  set pin_x [to_microns $pin_x]
  set pin_y [to_microns $pin_y]
  if {[lsearch $west_pins $port] >= 0} {
    set x [expr {$core_left + 0.5}]
    set y $pin_y
  } else {
    set x $pin_x
    set y [expr {$core_bottom + 0.5}]
  }
  foreach inst $cells {
    if {[kept_flop $inst]} {
      set first [[[$inst findITerm D] getNet] getFirstOutput]
      if {$first ne "NULL" && [kept_flop [$first getInst]]} { lappend cells [$first getInst] }
    }
  }
  foreach inst [lsort -unique $cells] {
    set master [[$inst getMaster] getName]
    set lvt [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
    if {$lvt ne $master} { $inst swapMaster [$db findMaster $lvt] }
    $inst setLocation [to_dbu $x] [to_dbu $y]
    incr at_pins
  }
}
puts "output port cells at their pins: $at_pins"

# cluster chains pass straight through, so the top's own chains follow them
set lengths [stitch_top_chains [expr {4 * $cluster_chains}] $top_chains $scan_band]

# spare groups join after the chains, so that none is stitched
if {[info exists spare_groups]} {
  source flow/common/spares.tcl
  add_spares $spare_groups $spare_bins $spare_regions [net_of_port core_clk] $build_dir/spares.txt
}

# every port that switches gets a buffer of its own, LVT at the outputs, and
# scan_en too, which buffer_ports passes by under case analysis
buffer_ports -inputs -outputs
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [string match scan_* [$term getName]]} continue
  set buffer [[[$term getNet] getFirstOutput] getInst]
  set master [[$buffer getMaster] getName]
  $buffer swapMaster [$db findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]]
}
set scan_enable_loads [lmap iterm [[net_of_port scan_en] getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
insert_buffer -buffer_cell $port_buffer -load_pins $scan_enable_loads -buffer_name scan_enable_port -net_name scan_enable_port

# the scan links load some flop outputs with long wires
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set report [open $build_dir/place.rpt w]
puts $report "chain_lengths $lengths"
puts $report "port_cells $held"
puts $report "output_cells_at_pins $at_pins"
close $report

write_stage place
