source flow/lourmarin_vr/setup.tcl

set corners {slow fast}
set ::clock_tree_built 1
top_open 4_cts
read_modes
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# PARTITION EDGE DIODES
# The partition's abstract may understate the gates behind its pins, and the top's long wires
# reach them only on the upper layers, so the antenna check can pass while the GDS breaks the
# rule. A diode goes beside each partition input pin and beside each gate that a partition
# output drives.
set diode [[ord::get_db] findMaster $edge_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set places [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]]
        } elseif {[$iterm isOutputSignal]} {
            set places {}
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {$gate ne $inst && [$load isInputSignal] && ![[$gate getMaster] isBlock]} {
                    lappend places [$gate getLocation]
                }
            }
        } else {
            continue
        }
        foreach place $places {
            set cell [odb::dbInst_create $block $diode edge_diode_[incr diodes]]
            [$cell findITerm A] connect $net
            $cell setLocation {*}$place
            $cell setPlacementStatus PLACED
        }
    }
}
puts "edge diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# The flow stops on overflow before and after the repair, so that detailed routing starts only
# from a route without it.
set congestion $build/reports/5_1_congestion.rpt
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
write_guides $build/5_1_global_route_before.guide
stop_on_overflow $congestion 5_1_global_route_before
estimate_parasitics -global_routing
stage_report 5_1_global_route_before

# REPAIR ON GLOBAL ROUTES
# Hold in the shift mode first, as after the tree.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup
set_mode shift
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_mode func
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
# The repair's cells gather at the partitions' port edges, where the incremental update left
# single tracks over capacity that it could not take apart, so the whole design is routed again.
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
write_guides $build/5_1_global_route.guide
stop_on_overflow $congestion 5_1_global_route

# ANTENNAS
repair_antennas $edge_diode -ratio_margin 10
check_antennas -report_file $build/reports/5_1_antenna.rpt
estimate_parasitics -global_routing
stage_save 5_1_global_route
stage_report 5_1_global_route

# Detailed routing starts only from timing that is nearly met.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $route_setup_floor} {
    error "5_1_global_route: worst setup slack [format %.3f $worst] ns is below [format %.3f $route_setup_floor] ns; detailed routing not started"
}

# DECAPS
# Plain fill leaves the top's Activ under the kit's global minimum of 35%, so decap cells take
# part of the row gaps, first where the grid drops most. They go in before detailed routing, so
# that the router keeps its Metal1 clear of theirs (M1.b), and the ECO round's buffers and plain
# fill take the gaps left. Each value is the cell's capacitance in pF at the typical corner.
set decap_cells  {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target 6500.0
analyze_power_grid -net VDD -corner slow -source_type STRAPS
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
check_placement -verbose
set decaps 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        incr decaps
    }
}
puts "decaps: $decaps cells, target [format %.0f $decap_target] pF"

# DETAILED ROUTE
# After a full global route, detailed routing leaves antennas unrepaired (353 nets in the first
# release run), so they are repaired on the detailed routes and routed again.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
repair_antennas $edge_diode -ratio_margin 10
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_2_antenna.rpt
detailed_route -check_only -output_drc $build/reports/5_route_drc.rpt

stage_save 5_route
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
stage_report 5_route
