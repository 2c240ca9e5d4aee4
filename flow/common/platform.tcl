set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
# The speed grade also reads SLVT, which only setup repair may take (see
# slvt_cells below).
set cell_flavours [expr {[info exists ::env(CELL_FLAVOURS)] ? $::env(CELL_FLAVOURS) : "RVT LVT"}]
array set flavour_suffix {RVT R LVT L SLVT SL}
set cell_lefs [lmap vt $cell_flavours { string cat $lef_dir/asap7sc7p5t_28_ $flavour_suffix($vt) _1x_220121a.lef }]

# liberty of one corner, RVT ahead of LVT so that flops and clock buffers default to RVT
proc cell_libs {corner} {
    set files {}
    foreach vt $::cell_flavours {
        foreach {family stamp} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            set name asap7sc7p5t_${family}_${vt}_${corner}_nldm_$stamp.lib
            lappend files [lindex [glob $::lib_dir/$name $::lib_dir/$name.gz] 0]
        }
    }
    return $files
}

# a variant with a period of its own has a functional file of its own
proc mode_sdc {design mode} {
    set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : ""}]
    if {$variant ne "" && [file exists constraints/$design/${mode}_$variant.sdc]} {
        return constraints/$design/${mode}_$variant.sdc
    }
    return constraints/$design/$mode.sdc
}

proc macro_lib {master} { return $::lib_dir/$master.lib }
proc macro_lef {master} { return $::lef_dir/$master.lef }

# SLVT is not read at all until the 25% share is needed. LVT flops are barred
# so that every register stays RVT, as are flops without a scan twin.
set dont_use_cells {
    DFF*_ASAP7_75t_L
    ICG*_ASAP7_75t_L
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
}

# Where SLVT is read, its cells stay barred except inside setup repair, so
# that synthesis, buffering, hold repair and the clock tree never take them.
set slvt_cells [expr {"SLVT" in $cell_flavours ? "*_ASAP7_75t_SL" : ""}]
if {$slvt_cells ne ""} {
    lappend dont_use_cells $slvt_cells
}

# setup repair, the one step that may take SLVT cells
proc repair_setup {margin} {
    if {$::slvt_cells ne ""} {
        unset_dont_use $::slvt_cells
    }
    repair_timing -setup -setup_margin $margin
    if {$::slvt_cells ne ""} {
        set_dont_use $::slvt_cells
    }
}

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set site asap7sc7p5t
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}

set scan_twin {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
