source flow/compositor/setup.tcl

# An ECO edits the frozen design's last database. ECO_STAGE names it and ECO_EDITS holds the
# edits, in OpenROAD commands; the result is saved as ECO_STAGE with _eco added.
set stage $::env(ECO_STAGE)
set ::clock_tree_built 1
stage_open $stage
estimate_parasitics -placement

# UNCHANGED CELLS
# Cells that stand before the edit are locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# EDITS
source $::env(ECO_EDITS)
repair_design
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

stage_save ${stage}_eco
stage_report ${stage}_eco
