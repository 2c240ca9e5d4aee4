source flow/common/platform.tcl

# leakage of one level's own cells and memories at SS, a hardened block
# below it counted apart
foreach lib [cell_libs SS] { read_liberty $lib }
foreach master $::env(MACROS) { read_liberty [macro_lib $master] }
if {$::env(BLOCK_LIB) ne ""} {
    read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set text ""
with_output_to_variable text { report_power -digits 6 }
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage]} {
        error "no $group line in the power report"
    }
    puts [format "leakage_SS_mw %s %.3f" [string tolower $group] [expr {$leakage * 1000.0}]]
}
