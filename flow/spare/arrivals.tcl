source flow/top/load.tcl

# the latest arrival at every driven net of the routed base, at SS
read_stage final
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
read_spef $::env(ROUTED_SPEF)

set out [open $::env(OUTPUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} continue
  puts $out "[$net getName] [format %.1f [expr {max($rise, $fall)}]]"
}
close $out
