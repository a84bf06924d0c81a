source flow/lourmarin_vr/setup.tcl

set corners {slow fast}
set ::clock_tree_built 1
top_open 6_fill
read_modes
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# PARASITICS
# The kit's extraction rules are those that sign-off extracts with.
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
stage_report final_before

# REPAIR
# Plain fill comes out first, and the decaps stay. It is deleted by master, because
# remove_fillers takes the decaps too, which the kit's LEF also calls spacers. Cells that stand
# unchanged are locked around legalization, so that only new and resized cells move. Hold is
# repaired in the shift mode first.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_fill_cells} {
        odb::dbInst_destroy $inst
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -skip_pin_swap
set_mode shift
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_mode func
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

# Hold cells load the nets they join, so the limits are repaired once more.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/7_eco_antenna.rpt
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/final_drc.rpt

stage_save final
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
stage_report final
