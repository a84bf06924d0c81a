# LEF views come from the kit's flow platform, which sign-off reads too: its technology LEF names
# the via rules that the grid is written with. Liberty comes from the kit itself, because the
# platform's copy of the 1024x64 SRAM view gives A_DOUT a limit of 6.4e-14 pF.
set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_site     CoreSite
set kit_row_height 3.78
set kit_site_width 0.48
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef

# Liberty names of the three corners, cells and SRAMs
array set kit_cell_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}
array set kit_sram_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m55C
}

# Cells that no repair may choose. Decap cells break M1.b once placed before routing.
set kit_dont_use {
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_decap_*
}
set kit_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set kit_tie_high {sg13g2_tiehi L_HI}
set kit_tie_low  {sg13g2_tielo L_LO}

# Reads LEF and Liberty of the cells and the named macros. With more than one corner each gets a scene.
proc kit_read {macros corners} {
    global kit_ref kit_platform kit_tech_lef kit_cell_lef kit_cell_corner kit_sram_corner
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    foreach macro $macros {
        read_lef $kit_platform/lef/$macro.lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$scene $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$kit_cell_corner($corner).lib
        foreach macro $macros {
            read_liberty {*}$scene $kit_ref/sg13g2_sram/lib/${macro}_$kit_sram_corner($corner).lib
        }
    }
}

# Wire values of the kit's flow, which sign-off's extraction follows within about 11%.
proc kit_wires {} {
    global kit_platform
    source $kit_platform/setRC.tcl
}

# Tracks on the cells' own grid: Metal2 and Metal4 run on the 0.48 um site pitch, the
# horizontal layers on a ninth of the 3.78 um row.
proc kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
}
