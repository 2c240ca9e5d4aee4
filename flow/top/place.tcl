source flow/top/load.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/dft.tcl

read_stage scan
read_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The register behind each port. An input is followed through one gate (reset
# gating, enables), and an output is traced back through up to three gates,
# since a ready output passes an inverter before its reset gate.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}
proc drivers_behind {net depth} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  lappend found $inst
  if {[is_register $inst] || $depth == 0} { return $found }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    lappend found {*}[drivers_behind [$input getNet] [expr {$depth - 1}]]
  }
  return $found
}
proc port_register {port} {
  set term [[ord::get_db_block] findBTerm $port]
  set net [$term getNet]
  if {[$term getIoType] eq "OUTPUT"} { return [lsort -unique [drivers_behind $net 3]] }
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend found $inst
    if {[is_register $inst]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} { lappend found [$load getInst] }
      }
    }
  }
  return [lsort -unique $found]
}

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

# cluster chains pass straight through, so the top's own chains follow them
set lengths [stitch_top_chains [expr {4 * $cluster_chains}] $top_chains $scan_band]

# the new scan links load some flop outputs with long wires, so slew and load are repaired again
# every port that switches gets a buffer of its own, scan_en too, which the
# command passes by under case analysis
buffer_ports -inputs -outputs
set scan_enable_loads [lmap iterm [[net_of_port scan_en] getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
insert_buffer -buffer_cell $port_buffer -load_pins $scan_enable_loads -buffer_name scan_enable_port -net_name scan_enable_port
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
close $report

write_stage place
