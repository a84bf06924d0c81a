source flow/compositor/setup.tcl

# One corner a session, because with several loaded every view takes the slow corner's clock to
# output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

kit_read $macros [list $corner]
read_db $build/$::env(VIEW_LAYOUT).odb

# The constraints without the driving cells, which would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $views/compositor.sdc
set_propagated_clock [all_clocks]
kit_wires
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules

# TIMING VIEW
write_timing_model -library_name compositor_$corner -cell_name compositor $views/compositor_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/compositor.lef
}
