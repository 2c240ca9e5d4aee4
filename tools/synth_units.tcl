# units kept, then the level's own synthesis
set_keep_hierarchy {*}$::env(SYNTH_UNITS)
source $::env(SYNTH_SCRIPT)

# The level's summary adds each module's section to the design total, so it
# counts every cell twice here. It is removed, and the table comes from the
# netlist.
file delete $::env(SYNTH_DIR)/synth.rpt
