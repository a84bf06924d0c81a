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

# Largest insertion delay from the partition's clock pin to its registers that its timing view
# gives at the first loaded corner.
proc partition_insertion_delay {} {
    global partition partition_views corners
    set file [open $partition_views/${partition}_[lindex $corners 0].lib]
    set text [read $file]
    close $file
    set delay 0.0
    foreach {match values} [regexp -all -inline {max_clock_tree_path;[^\}]*?values\("([^"]*)"} $text] {
        foreach value [split $values ,] {
            set delay [expr {max($delay, $value)}]
        }
    }
    return $delay
}

# Liberty files of one corner: cells, SRAMs and the partition's timing view.
proc corner_libraries {corner} {
    global kit_ref kit_cell_corner kit_sram_corner macros partition partition_views
    set files [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$kit_cell_corner($corner).lib]
    foreach macro $macros {
        lappend files $kit_ref/sg13g2_sram/lib/${macro}_$kit_sram_corner($corner).lib
    }
    lappend files $partition_views/${partition}_$corner.lib
    return $files
}

# Reads the constraints of both modes, each into a mode of its own with a scene for every loaded
# corner, and the clocks propagated once the tree is built. Commands then work in the functional
# mode. Repairs work in the mode of commands alone.
proc read_modes {} {
    global sdc corners
    foreach mode {func shift} {
        set_mode $mode
        set ::MODE $mode
        if {$mode ne "func"} {
            foreach corner $corners {
                define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
            }
        }
        read_sdc $sdc
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
    set ::MODE func
}

# Opens a saved stage, as stage_open does, with the partitions' views read first.
proc top_open {name} {
    global build macros corners sdc route_layers
    kit_read $macros $corners
    partition_read
    read_db $build/$name.odb
    read_sdc $sdc
    kit_wires
    set_routing_layers -signal $route_layers -clock $route_layers
}

# FLOOR PLAN
# The four partitions in one row set the core width, and the core is 3:2 with its long side north.
# The crossbar strip between the partitions and the lower bank row carries every slab word to
# every partition, the configuration to all four and their drain responses: at 250 um its
# global route overflowed round the crossbar at the die's centre, and at 500 um it fits. The
# register file stays out of the test zone, since its configuration registers feed the view setup
# and the partitions and piled into the zone's south-east corner.
set partition_gap    40.0
set core_aspect      [expr {2.0 / 3.0}]
set core_margin      10.0
set crossbar_strip   500.0
set slab_channel     130.0
# The global router's gcells are 15 sites wide and square, from the die's origin.
set gcell_size       7.2
set macro_halo       5.0
set pin_margin       20.0
set stream_pin_pitch 10.0
set zone_gap         20.0
set port_band        200.0
set test_zone_members {u_clock_reset.u_*_clock_mux.* u_clock_reset.u_reg_reset_sync.* u_clock_reset.u_tap_reset_sync.*
    u_reg_port.* u_tap_controller.* u_mbist_request_sync.*}

# REPAIR
# Sign-off extracts the slow corner with 12% more capacitance than the kit's nominal rules, so
# slew and load are repaired with 15% in hand.
# Hold is repaired to 0.1 ns on estimated wires. On extracted wires only the ends under 0.05 ns
# are repaired, which covers the difference between the flow's extraction and sign-off's, because
# the repair otherwise pads ends that already meet its margin and the margin is paid twice.
set hold_margin      0.1
set eco_hold_margin  0.05
set electrical_margin 15

# ROUTING
# Global routing keeps back most of Metal2 and part of Metal3 for pin access, and a tenth of
# Metal4 and Metal5. TopMetal1 keeps nothing back: at its 2.28 um pitch a gcell has three tracks,
# a reserve of any size took one of them, and TopMetal1 is the only layer that crosses the banks.
# Metal3 keeps back 35%, not 40%, because the crossbar's nets run along the partitions' port
# edges on Metal3 to their ports, and the last edge over capacity there was on Metal3.
# Detailed routing starts only from a global route whose setup slack is above the floor, since
# setup reads worse on global routes than once extracted.
set route_layers     Metal2-TopMetal1
set route_adjustments {Metal2 0.6 Metal3 0.35 Metal4 0.1 Metal5 0.1 TopMetal1 0.0}
set route_setup_floor -0.2
set edge_diode       sg13g2_antennanp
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
set scan_start_excluded {u_clock_reset.*}

# SPARE CELLS
set spare_fraction   0.01
set spare_pitch      250.0

# PLACEMENT
set place_density    0.60
set reset_tree_leaf  sg13g2_buf_2
set reset_tree_upper sg13g2_buf_8
set reset_sync_cells {u_clock_reset.u_core_reset_sync.*}
