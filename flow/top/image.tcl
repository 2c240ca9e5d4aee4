source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef [macro_lef fakeram7_2048x39]
read_lef $::env(CLUSTER_LEF)
read_def $::env(IMAGE_DEF)

save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
