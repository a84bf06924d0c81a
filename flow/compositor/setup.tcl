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
# The core is 2:3 at 53% utilization counted with the macros. Until the outline is frozen the
# core is the plan's 1,040 x 1,560 um; core_size empty derives it from the netlist's area.
set core_size        {1040 1560}
set core_utilization 0.53
set core_aspect      1.5
set core_margin      4.8
set ray_bank_channel 100.0
set macro_halo       5.0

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

# PLACEMENT
set place_density    0.60
