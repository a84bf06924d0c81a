source flow/lib/kit.tcl
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit_platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set view {}
if {[info exists ::env(PICTURE_AREA)]} {
    set view [list -area $::env(PICTURE_AREA)]
}
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.0}] {*}$view $::env(PICTURE_PNG)
