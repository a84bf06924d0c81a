set design  compositor
set build   $::env(BUILD_DIR)
set netlist $build/1_synth.v
set sdc     constraints/compositor.sdc
set macros  {RM_IHPSG13_1P_1024x64_c2_bm_bist}
set corners {slow}
set ::MODE  func

source flow/lib/kit.tcl
source flow/lib/stage.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# FLOOR PLAN
# The core is 2:3 at 53% utilization counted with the macros on the routed layout. The outline
# is frozen from the first routed partition, whose cells and macros took 949,918 um2: that area
# over 0.53 is 1,792,300 um2, or 1,093.44 x 1,640.52 um on the site and row grid. Synthesis
# alone fills 48% of it, since the tree, hold and port buffers add about a tenth.
set core_size        {1093.44 1640.52}
set core_utilization 0.53
set core_aspect      1.5
set core_margin      4.8
set ray_bank_channel 100.0
set macro_halo       5.0
set gcell_size       7.2
set track_pitch_y    0.42

# ROUTING
# Metal1 holds the rails and the cell pins, so signals route on Metal2 to Metal5.
set route_layers     Metal2-Metal5
set pin_layer        Metal2
set supply_layer     TopMetal1

# SCAN
set scan_chains      2
set scan_enable      scan_en
set scan_swap        {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_sync_first  {*stage1*}
set scan_columns     8

# SPARE CELLS
# About 1% of the logic cells, in clusters of ten on a 250 um grid
set spare_fraction   0.01
set spare_pitch      250.0

# PLACEMENT
set place_density    0.60
set reset_tree_leaf  sg13g2_buf_2
set reset_tree_upper sg13g2_buf_8

# HOLD
# Hold is repaired to 0.1 ns on estimated wires, which every SRAM input needs at the slow corner.
# On extracted wires only the ends under 0.05 ns are repaired, which covers the difference
# between the flow's extraction and sign-off's, because the repair otherwise pads ends that
# already meet its margin and the margin is paid twice.
set hold_margin      0.1
set eco_hold_margin  0.05
