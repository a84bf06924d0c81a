set design  lourmarin_vr
set build   $::env(BUILD_DIR)
set netlist $build/1_synth.v
set sdc     constraints/lourmarin_vr.sdc
set macros  {RM_IHPSG13_1P_256x64_c2_bm_bist}
set corners {slow}
set ::MODE  func

source flow/lib/kit.tcl
source flow/lib/stage.tcl

set_thread_count $::env(THREADS)

# PARTITIONS
# The hardened partition is read as its abstract and its timing view at each loaded corner.
set partition       compositor
set partition_views build/compositor_views

proc partition_read {} {
    global partition partition_views corners
    read_lef $partition_views/$partition.lef
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$scene $partition_views/${partition}_$corner.lib
    }
}

# Opens a saved stage, as stage_open does, with the partitions' views read first.
proc top_open {name} {
    global build macros corners sdc
    kit_read $macros $corners
    partition_read
    read_db $build/$name.odb
    read_sdc $sdc
    kit_wires
}

# FLOOR PLAN
# The four partitions in one row set the core width, and the core is 3:2 with its long side north.
set partition_gap    40.0
set core_aspect      [expr {2.0 / 3.0}]
set core_margin      10.0
set crossbar_strip   250.0
set slab_channel     100.0
set macro_halo       5.0
set pin_margin       20.0
set stream_pin_pitch 10.0
set zone_gap         20.0
set test_zone_members {u_clock_reset.u_*_clock_mux.* u_clock_reset.u_reg_reset_sync.* u_clock_reset.u_tap_reset_sync.*
    u_reg_port.* u_reg_file.* u_tap_controller.* u_mbist_request_sync.*}

# ROUTING
set route_layers     Metal2-TopMetal1
set north_pin_layer  Metal4
set west_pin_layer   Metal3
set supply_layer     TopMetal2

# SCAN
set scan_chains      8
set scan_enable      scan_en
set scan_swap        {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_sync_first  {*stage1*}
set scan_outside     {u_tap_controller.*}
set scan_columns     3

# PLACEMENT
set place_density    0.60
