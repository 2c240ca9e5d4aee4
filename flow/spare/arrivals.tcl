source flow/top/load.tcl

# the latest arrival at every driven net of the routed base, and at each of
# its loads (as instance/pin), at SS
read_stage final
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
read_spef $::env(ROUTED_SPEF)

proc latest {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} { return "" }
  return [format %.1f [expr {max($rise, $fall)}]]
}

set out [open $::env(OUTPUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set time [latest [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  if {$time eq ""} continue
  puts $out "[$net getName] $time"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set time [latest [get_pins $name]]
    if {$time ne ""} { puts $out "$name $time" }
  }
}
close $out
