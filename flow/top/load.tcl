source flow/common/platform.tcl

set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)
set macro_masters $::env(MACROS)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner [lindex $corners 0]
set_thread_count $::env(THREADS)

# every library names its corner once several are loaded
set corner_option {}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach each $corners {
  if {[llength $corners] > 1} { set corner_option [list -corner $each] }
  foreach lib [cell_libs $each] { read_liberty {*}$corner_option $lib }
  foreach master $macro_masters { read_liberty {*}$corner_option [macro_lib $master] }
  read_liberty {*}$corner_option $::env(CLUSTER_LIB_$each)
}

# the cluster abstract comes from the build folder, not from the platform
proc read_netlist {netlist} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach master $::macro_masters { read_lef [macro_lef $master] }
  read_lef $::env(CLUSTER_LEF)
  read_verilog $netlist
  link_design $::design
}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc read_mode {mode} {
  read_sdc [mode_sdc $::design $mode]
  source $::platform_dir/setRC.tcl
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
