source flow/compositor/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

kit_read $macros $corners
read_verilog $netlist
link_design $design
read_sdc $sdc
kit_wires
set_dont_use $kit_dont_use

# CORE
set row_height $kit_row_height
set site_width $kit_site_width
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set core_width  [expr {sqrt($area / $core_utilization / $core_aspect)}]
    set core_height [expr {$core_width * $core_aspect}]
}
set core_width  [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]
set core_x      [snap_up $core_margin $site_width]
set core_y      [snap_up $core_margin $row_height]
set die_width   [expr {$core_width + 2 * $core_x}]
set die_height  [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
kit_tracks

# RAY BANKS
# Bank 0 sits in the south-west corner, mirrored so that its pins face north. Bank 1 sits above
# it unmirrored, so that the two pin rows face each other across the ray-state channel.
# The banks' east edges and the channel's edges lie just past a line of the global routing
# grid. A gcell that a bank covers in part keeps only a sliver of its capacity, and the nets
# that turn north round the corner of bank 1 overflowed such a gcell.
lassign [insts_of_master RM_IHPSG13_1P_1024x64_c2_bm_bist] bank0 bank1
set bank_width  [ord::dbu_to_microns [[$bank0 getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank0 getMaster] getHeight]]
set bank_x      [snap_up [expr {[snap_up [expr {$core_x + $bank_width}] $gcell_size] - $bank_width}] $site_width]
set bank0_y     [snap_up [expr {[snap_up [expr {$core_y + $bank_height}] $gcell_size] - $bank_height}] $track_pitch_y]
set bank0_top   [expr {$bank0_y + $bank_height}]
set bank1_y     [snap_up [snap_up [expr {$bank0_top + $ray_bank_channel}] $gcell_size] $track_pitch_y]
place_macro -macro_name [$bank0 getName] -location [list $bank_x $bank0_y] -orientation MX -exact
place_macro -macro_name [$bank1 getName] -location [list $bank_x $bank1_y] -orientation R0 -exact
foreach bank [list $bank0 $bank1] {
    $bank setPlacementStatus FIRM
}

# No rows under the banks or within their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every port is on the north edge in the order of the data flow: slab requests and responses,
# plane control, configuration, drain, memory test, then clock, reset and test.
set ports [ports_in_order {slab_even_* slab_odd_* ctl_* cfg_* drain_* bist_* clk rst_n test_mode scan_en scan_in* scan_out*}]
north_pins $ports $pin_layer 20.0 [expr {$die_width - 20.0}] $site_width

# SCAN FLOPS
scan_swap $scan_swap $scan_enable

# RAY-STATE READ REGISTERS
# The SRAMs' read data goes straight into registers, which stand in two rows beside the pins,
# where the 7.3 ns clock to data leaves little for wire. The rest of the channel stays free for
# the hold delay cells on the SRAM inputs.
set bank0_row [expr {$core_y + [snap_up [expr {$bank0_top + $macro_halo - $core_y}] $row_height]}]
set bank1_row [expr {$core_y + floor(($bank1_y - $macro_halo - $row_height - $core_y) / $row_height) * $row_height}]
registers_at_pins $bank0 {A_DOUT*} $bank0_row $row_height 2
registers_at_pins $bank1 {A_DOUT*} $bank1_row -$row_height 2

stage_save 2_floorplan
