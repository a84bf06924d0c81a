source flow/compositor/setup.tcl

set corners {slow fast}
set ::clock_tree_built 1
stage_open 7_eco
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# PATCH COMMANDS
# The patch names cells and nets as the database does. Every touched net is kept for routing.
set added {}
set touched {}

proc eco_cell {name master} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "functional eco: cannot create $name of $master"
    }
    lappend ::added $inst
}

proc eco_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::touched $name
}

proc eco_iterm {inst pin} {
    set instance [$::block findInst $inst]
    if {$instance eq "NULL" || [set iterm [$instance findITerm $pin]] eq "NULL"} {
        error "functional eco: no pin $inst/$pin"
    }
    return $iterm
}

proc eco_connect {inst pin net} {
    set target [$::block findNet $net]
    if {$target eq "NULL"} {
        error "functional eco: no net $net"
    }
    [eco_iterm $inst $pin] connect $target
    lappend ::touched $net
}

proc eco_disconnect {inst pin} {
    set iterm [eco_iterm $inst $pin]
    lappend ::touched [[$iterm getNet] getName]
    $iterm disconnect
}

proc eco_remove {inst} {
    set instance [$::block findInst $inst]
    foreach iterm [$instance getITerms] {
        if {[set net [$iterm getNet]] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend ::touched [$net getName]
        }
        $iterm disconnect
    }
    odb::dbInst_destroy $instance
}

proc eco_place {name x y} {
    set inst [$::block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# NETLIST
set before {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental
source $::env(ECO_PATCH)

set routed {}
foreach name [lsort -unique $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    lappend routed $net
}

# PLACEMENT
# Fill cells give way around each new cell, and every other cell is locked, so that only the new
# cells are legalized, into free sites near their loads.
set room_x [ord::microns_to_dbu 12.0]
set room_y [ord::microns_to_dbu [expr {2 * $kit_row_height}]]
set cleared 0
foreach inst $::added {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
        if {![string match sg13g2_fill_* [[$other getMaster] getName]]} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMax] > $x - $room_x && [$box xMin] < $x + $room_x && [$box yMax] > $y - $room_y && [$box yMin] < $y + $room_y} {
            odb::dbInst_destroy $other
            incr cleared
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $::added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach net $routed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route -output_drc $build/reports/8_functional_eco_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again, so repair rounds follow while any is left.
for {set round 1} {[check_antennas -report_file $build/reports/8_functional_eco_antenna.rpt] != 0} {incr round} {
    if {$round > 3} {
        error "functional eco: antenna violations left after three rounds of repair"
    }
    repair_antennas sg13g2_antennanp -ratio_margin 10
    check_placement -verbose
    detailed_route -output_drc $build/reports/8_functional_eco_drc.rpt -verbose 1
}
detailed_route -check_only -output_drc $build/reports/final_drc.rpt

# SUMMARY
# Cells are counted against the start database, fill aside, so that diodes of the repair count too.
set after {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        dict set after [$inst getName] [[$inst getMaster] getName]
    }
}
set counts {added 0 removed 0 resized 0}
set file [open $build/functional_eco.txt w]
dict for {name master} $after {
    if {![dict exists $before $name]} {
        puts $file "added $name $master"
        dict incr counts added
    } elseif {[dict get $before $name] ne $master} {
        puts $file "resized $name [dict get $before $name] $master"
        dict incr counts resized
    }
}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        puts $file "removed $name $master"
        dict incr counts removed
    }
}
foreach net $routed {
    puts $file "routed [$net getName]"
}
close $file
puts "functional eco: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized, [llength $routed] nets routed again, $cleared fill cells cleared"

stage_save final
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
stage_report final
