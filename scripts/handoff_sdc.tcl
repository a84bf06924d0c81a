source flow/$::env(HANDOFF_LEVEL)/setup.tcl

set ::MODE  $::env(HANDOFF_MODE)
set corners slow
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}

kit_read $macros $corners
if {[info commands partition_read] ne ""} {
    partition_read
}
read_db $build/final.odb

# The parasitics go in ahead of the constraints, because the port delays are resolved as they
# are read: each names the register nearest the mean clock arrival at the slow corner as its
# reference pin, the arrival that sign-off counts the budgets from.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
