source flow/top/load.tcl
source flow/top/settings.tcl

read_db $::env(BASE_DB)
set block [ord::get_db_block]

# The frozen check compares the change with the base as this stage writes it.
write_def $build_dir/start.def

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc find_pin {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $inst/$pin" }
  return $iterm
}

# edits from the plan, in its order; they connect pins alone
set cells_before [llength [$block getInsts]]
set file [open $::env(ECO_EDITS)]
set count 0
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  set words [split $line]
  switch [lindex $words 0] {
    clear_dont_touch_net { [find_net [lindex $words 1]] setDoNotTouch 0 }
    clear_dont_touch { [find_inst [lindex $words 1]] setDoNotTouch 0 }
    create_net { odb::dbNet_create $block [lindex $words 1] }
    disconnect_pin { [find_pin [lindex $words 1] [lindex $words 2]] disconnect }
    connect_pin { [find_pin [lindex $words 1] [lindex $words 2]] connect [find_net [lindex $words 3]] }
    default { error "unknown edit: $line" }
  }
  incr count
}
close $file
puts "eco: $count edits"

set cells [llength [$block getInsts]]
if {$cells != $cells_before} { error "the edits changed the cell count from $cells_before to $cells" }
puts "eco: $cells cells, as in the base"

write_db $build_dir/edit.odb
write_def $build_dir/edit.def
