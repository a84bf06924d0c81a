source flow/lib/kit.tcl
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit_platform/lef/$macro.lef
}

# Further views, such as a hardened partition's abstract
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

set options {}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}

# The supply grid can hide everything below it, so PICTURE_SUPPLIES=hide leaves it out.
if {[info exists ::env(PICTURE_SUPPLIES)] && $::env(PICTURE_SUPPLIES) eq "hide"} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.0}] {*}$options $::env(PICTURE_PNG)
