# Parasitics of a routed DEF as sign-off extracts them: read from the DEF
# with the installed OpenROAD, whose extractor sign-off also runs, and with
# the platform's cut resistances. The layout tool's own extractor gives the
# clock trunk's 0.16 um wires about a third of this resistance.
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# the platform gives cut resistances in kohm for its estimates
set tech [ord::get_db_tech]
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohm]} {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} { error "no cut resistance in setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
