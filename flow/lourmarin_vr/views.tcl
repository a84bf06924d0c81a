source flow/lourmarin_vr/setup.tcl

# One corner a session, because with several loaded every view takes the slow corner's clock to
# output, which hides hold misses at the chip level. The partitions are read at the same corner.
set corner  $::env(VIEW_CORNER)
set views   $::env(VIEW_DIR)
set corners [list $corner]
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}

kit_read $macros $corners
partition_read
read_db $build/final.odb

# The constraints without the driving cells, which would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $views/lourmarin_vr.sdc
set_propagated_clock [all_clocks]
kit_wires

# The parasitics are sign-off's own extraction of this corner, the same file that is handed
# over, so that the view and the SPEF agree.
read_spef $::env(VIEW_SPEF)

# TIMING VIEW
write_timing_model -library_name lourmarin_vr_$corner -cell_name lourmarin_vr $views/lourmarin_vr_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lourmarin_vr.lef
}
