# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours, LVT first. SLVT is kept for the clock tree's buffers.
set flavours {L R SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram7_2048x39.lef $platform_dir/lef/fakeram7_256x256.lef]

# The macros have a typical view only, so every corner reads it last
set macro_libs [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram7_256x256.lib]

# Liberty files of one corner (SS, TT or FF)
proc corner_libs {corner} {
    global lib_dir flavours
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set rc_file $platform_dir/setRC.tcl
set site asap7sc7p5t

# Cells kept out of synthesis and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DHL* DLL* *_ASAP7_75t_SL}
