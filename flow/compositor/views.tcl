source flow/compositor/setup.tcl

# One corner a session, because with several loaded every view takes the slow corner's clock to
# output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

kit_read $macros [list $corner]
read_db $build/3_place.odb

# The constraints without the driving cells, which would otherwise count into every arc.
read_sdc $views/compositor.sdc
kit_wires
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name compositor_$corner -cell_name compositor $views/compositor_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/compositor.lef
}
