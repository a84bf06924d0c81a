source flow/compositor/setup.tcl
source flow/lib/scan.tcl

set corners {slow fast}
set ::clock_tree_built 1
stage_open 4_cts
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use

# PORT DIODES
# The block's abstract carries no antenna values, so the top's wires into an input can break
# the antenna rule at the first gate inside. A diode sits beside each input's first cell.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    set first [[lindex $loads 0] getInst]
    set inst [odb::dbInst_create $block $diode port_diode_[incr diodes]]
    [$inst findITerm A] connect $net
    $inst setLocation {*}[$first getLocation]
    $inst setPlacementStatus PLACED
}
puts "port diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Metal2 keeps back most capacity for pin access. The channel's nets that turn north round the
# corners of ray bank 1 need every vertical track there. A reserve of 65% left one track short
# on a few edges, and with the sampler logic of release 2.1 and the spare clusters 60% left one
# to three edges over at both corners, so 55% is kept back. Metal2 demand stays near a quarter
# of what remains.
set route_adjustments {Metal2 0.55 Metal3 0.5 Metal4 0.15 Metal5 0.15}
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set congestion $build/reports/5_1_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
stop_on_overflow $congestion 5_1_global_route_before
estimate_parasitics -global_routing
stage_report 5_1_global_route

# REPAIR ON GLOBAL ROUTES
# Setup reads about 0.6 ns worse on global routes than once extracted, so only limits and hold
# are repaired here. Setup is left to the ECO round on extracted parasitics.
repair_design
scan_enable_fixed $scan_enable 1
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
scan_enable_fixed $scan_enable 0
detailed_placement
check_placement -verbose
file delete -force $congestion
global_route -start_incremental
global_route -end_incremental
stop_on_overflow $congestion 5_1_global_route

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $build/reports/5_1_antenna.rpt
estimate_parasitics -global_routing
stage_save 5_1_global_route
stage_report 5_1_global_route

# DECAPS
# Plain fill leaves Activ under the kit's global minimum of 35%, so decap cells take part of the
# row gaps, first where the grid drops most. They go in before detailed routing, so that the
# router keeps its Metal1 clear of theirs (M1.b). The 1 nF target takes 44% of the gap sites and
# leaves the rest to the ECO round's buffers and to plain fill. Each value is the cell's
# capacitance in pF, simulated at the typical corner from the kit's cell netlist.
set decap_cells  {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target 1000.0
analyze_power_grid -net VDD -corner slow -source_type STRAPS
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_2_antenna.rpt
detailed_route -check_only -output_drc $build/reports/5_route_drc.rpt

stage_save 5_route
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
stage_report 5_route
