# ASAP7 views for synthesis and layout

set kit_dir $::env(PLATFORM_DIR)
set kit_lib_dir $kit_dir/lib/NLDM
set kit_site asap7sc7p5t

# Threshold flavours, with the suffix of their cell names
set kit_vt_suffix {LVT L RVT R SLVT SL}

# Cells that synthesis and repair must not pick. DFFHQx4 has no scan twin, the *xp* and *x1p*
# cells are the platform's bars (weak drives and the hold delay cells), and latches and
# falling-edge or set-reset flops have no place in a synchronous, fully scanned design.
set kit_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* DFFL* DFFASRHQN* DHL* DLL*}

# Synthesis also leaves out the scan flops, which the flow swaps in after the floorplan
set kit_dont_use_synthesis [concat $kit_dont_use SDF*]

# Return the Liberty files of one corner (SS, TT or FF): cells by threshold, then macros
proc kit_liberty {corner vts macros} {
    set files {}
    foreach vt $vts {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend files $::kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
        lappend files $::kit_lib_dir/$macro.lib
    }
    return $files
}

# Return the technology LEF, the cell LEFs of each threshold and the macros' LEFs
proc kit_lefs {vts macros} {
    set files [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $vts {
        set suffix [dict get $::kit_vt_suffix $vt]
        lappend files $::kit_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    }
    foreach macro $macros {
        lappend files $::kit_dir/lef/$macro.lef
    }
    return $files
}
