source flow/lourmarin_vr/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

kit_read $macros $corners
partition_read
read_verilog $netlist
link_design $design
read_sdc $sdc
kit_wires
set_dont_use $kit_dont_use

# CORE
# The partitions span the core from the west edge to the east edge, a whole number of sites
# apart, and the height follows from the 3:2 outline.
set row_height 3.78
set site_width 0.48
set partitions [insts_of_master $partition]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set gap [expr {floor($partition_gap / $site_width) * $site_width}]
set core_width  [expr {[llength $partitions] * $partition_width + ([llength $partitions] - 1) * $gap}]
set core_width  [snap_up $core_width $site_width]
set core_height [snap_up [expr {$core_width * $core_aspect}] $row_height]
set core_x      [snap_up $core_margin $site_width]
set core_y      [snap_up $core_margin $row_height]
set die_width   [expr {$core_width + 2 * $core_x}]
set die_height  [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
kit_tracks
set_routing_layers -signal $route_layers -clock $route_layers
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

# PARTITIONS
# One row along the south edge, u_compositor_0 in the west, port edges north. The port edges lie
# on a line of the global router's grid, so that the gcells along them keep all their tracks.
set partition_x {}
set partition_top [expr {ceil(($core_y + $partition_height) / $gcell_size) * $gcell_size}]
set partition_y   [expr {$partition_top - $partition_height}]
set index 0
foreach inst $partitions {
    set x [expr {$core_x + $index * ($partition_width + $gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend partition_x $x
    incr index
}

# SLAB BANKS
# Banks 2p and 2p+1 stand over partition p, centred on it. The even bank is in the lower row,
# mirrored so that its pins face north, and the odd bank above it unmirrored, so that the pin
# rows face each other across the slab channel. The crossbar lies between the lower row and the
# partitions' ports.
set banks [insts_of_master RM_IHPSG13_1P_256x64_c2_bm_bist]
set bank_width  [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
# The banks' pin edges, which face each other across the channel, lie on lines of the global
# router's grid, and each bank's west edge as well, so that no gcell along those edges is left
# with a sliver of its tracks.
set lower_top [expr {ceil(($partition_top + $crossbar_strip + $bank_height) / $gcell_size) * $gcell_size}]
set lower_y   [expr {$lower_top - $bank_height}]
set upper_y   [expr {ceil(($lower_top + $slab_channel) / $gcell_size) * $gcell_size}]
set index 0
foreach bank $banks {
    set column [expr {$index / 2}]
    set x [expr {round(([lindex $partition_x $column] + ($partition_width - $bank_width) / 2) / $gcell_size) * $gcell_size}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$bank getName] -location [list $x $lower_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$bank getName] -location [list $x $upper_y] -orientation R0 -exact
    }
    $bank setPlacementStatus FIRM
    incr index
}

# No rows under the partitions and banks or within their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The plane stream ends just west of the middle of the north edge and the pixel stream starts
# just east of it, in the order in which the neighbours' pins face us. Each stream is kept
# compact, because its valid and ready reach every one of its port registers, and the middle is
# nearest to all eight banks and all four drain ports.
set middle [expr {$die_width / 2}]
set ports [ports_in_order {plane_data* plane_valid plane_first plane_last plane_ready}]
set x_last [expr {$middle - $stream_pin_pitch}]
set stream_pins_west [expr {$x_last - ([llength $ports] - 1) * $stream_pin_pitch}]
north_pins $ports $north_pin_layer $stream_pins_west $x_last $site_width
set ports [ports_in_order {pix_tdata* pix_tvalid pix_tlast pix_tuser pix_tready}]
set x_first [expr {$middle + $stream_pin_pitch}]
set stream_pins_east [expr {$x_first + ([llength $ports] - 1) * $stream_pin_pitch}]
north_pins $ports $north_pin_layer $x_first $stream_pins_east $site_width

# Clock, reset, register port, TAP and scan on the west edge above partition 0, from north to
# south, so that the scan ports lie nearest the partitions.
set ports [ports_in_order {clk rst_n reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
    tap_tck tap_trst_n tap_tms tap_tdi tap_tdo test_mode scan_en scan_in* scan_out*}]
set y_first [expr {$die_height - $pin_margin}]
set y_last  [expr {$partition_top + $pin_margin}]
set step    [expr {($y_first - $y_last) / ([llength $ports] - 1)}]
set track_pitch 0.42
set index 0
foreach port $ports {
    set y [expr {round(($y_first - $index * $step) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    incr index
}

# SCAN FLOPS
# The TAP stays off the chains, so its flops keep their plain masters.
scan_swap $scan_swap $scan_enable $scan_outside

# TEST AND REGISTER ZONE
# The register port, TAP, memory-test request and clock and reset logic are kept north of
# partition 0's slab column, beside their west pins, in a region that other logic may share.
# The rest of the top is placed by its connections: the stream port registers follow their pins
# to the north edge, the write queue, sequencing and drain lie between them and the slab, and
# the crossbar between the lower bank row and the partitions. Regions for those pulled their
# members onto the regions' edges, far from their loads, and broke the pixel port's timing.
# The slab's memory-test controller stays with the banks, because it compares the read
# registers of all eight, and the core reset synchronizer goes to the root of its tree once
# the tree is built.
set block [ord::get_db_block]
set region [odb::dbRegion_create $block test_and_registers]
$region setRegionType INCLUSIVE
set zone_bottom [expr {$upper_y + $bank_height + $zone_gap}]
set zone_top    [expr {$core_y + $core_height - $zone_gap}]
odb::dbBox_create $region [ord::microns_to_dbu $core_x] [ord::microns_to_dbu $zone_bottom] \
    [ord::microns_to_dbu [expr {$core_x + $partition_width}]] [ord::microns_to_dbu $zone_top]
set group [odb::dbGroup_create $region test_and_registers]
set count 0
foreach inst [$block getInsts] {
    foreach pattern $test_zone_members {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
            break
        }
    }
}
puts "zone test_and_registers: $count instances"

# SLAB READ REGISTERS
# Each bank's read data goes straight into registers in two rows beside its pins, on the
# channel side. The rest of the channel holds the arbiters and the hold delay cells of the SRAM
# inputs.
foreach bank $banks {
    set box [$bank getBBox]
    if {[$bank getOrient] eq "MX"} {
        set above [expr {[ord::dbu_to_microns [$box yMax]] - $core_y + $macro_halo}]
        registers_at_pins $bank {A_DOUT*} [expr {$core_y + [snap_up $above $row_height]}] $row_height 2
    } else {
        set below [expr {[ord::dbu_to_microns [$box yMin]] - $core_y - $macro_halo}]
        registers_at_pins $bank {A_DOUT*} [expr {$core_y + floor($below / $row_height) * $row_height - $row_height}] -$row_height 2
    }
}

stage_save 2_floorplan
