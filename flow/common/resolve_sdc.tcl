# The constraints of one mode as written SDC, with the port budgets resolved
# against this layout's clock tree, so that the chip reads plain commands.
source $::env(LOAD_TCL)

read_stage final
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [mode_sdc $design $::env(MODE)]
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUTPUT)
