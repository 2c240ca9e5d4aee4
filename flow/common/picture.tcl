source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $::env(MACROS) { read_lef [macro_lef $master] }
read_def $::env(PICTURE_DEF)

# supply wires would hide the cells
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
