# Flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set thread_count 8
set flow_sdc constraints/bevp_func.sdc

# Floorplan targets
set target_utilization 0.52
set aspect_ratio 1.5
set macro_halo 2.16

# Routing layers. M8 and M9 carry only the grid, with the supply pins on M9.
set signal_layers M2-M7
set supply_pin_layer M9

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram7_64x256}

# Synthesis maps to LVT only, and placement may swap a cell to SLVT or RVT
# where a path or leakage asks for it.
set synth_vt L
set flow_vts {L R SL}

proc cell_lefs {vts} {
    global platform_dir
    set files {}
    foreach vt $vts {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $files
}

proc macro_lefs {} {
    global platform_dir macro_masters
    return [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
}

# Liberty by corner (SS or FF) and Vt, standard cells first so that their
# ps and fF set the units of every SDC.
proc cell_libs {corner vts} {
    global platform_dir
    set files {}
    foreach vt $vts {
        set dir $platform_dir/lib/NLDM
        lappend files $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend files $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# The macros have typical views only, read at every corner.
proc macro_libs {} {
    global platform_dir macro_masters
    return [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]
}

# Cells kept out of synthesis and repair. The x1p and xp sizes ease
# congestion, as the platform advises, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

# Scan flops and clock gates come only from the scan swap and the techmap.
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]
