source flow/lourmarin_vr/setup.tcl
source flow/lib/floorplan.tcl

set corners {slow fast}
set ::clock_tree_built 1
top_open 7_eco
read_modes
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer $supply_layer]

# WIDER TOPMETAL2 STRAPS IN THE NORTH
# The north taps sit at the die's corners, and their current reaches the slab banks and the
# crossbar along the TopMetal2 straps, the northmost strap carrying most of it over its first
# millimetre. Every strap of both rails from the one that crosses the lower bank row to the north
# edge is widened from 24 to 34 um into the gaps beside it. TopMetal2 carries power only, so no
# signal net is displaced. A strap stays under 35 um, above which a plate needs slits (Slt.i),
# and 6 um from the other rail, above the 5 um that wide straps need (TM2.bR). The kit allows a
# global TopMetal2 density of 70% (TM2.d), and the widening takes it from 60% to about 67%.
set strap_width [ord::microns_to_dbu 34.0]
set rail_space  [ord::microns_to_dbu 6.0]
set lower_row [tcl::mathfunc::min {*}[lmap inst [insts_of_master RM_IHPSG13_1P_256x64_c2_bm_bist] { [$inst getBBox] yMin }]]

set straps {}
foreach name {VDD VSS} {
    foreach wire [[lindex [[$block findNet $name] getSWires] 0] getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $strap_layer && [$wire getDX] > [$wire getDY]
            && [$wire xMin] == [[$block getDieArea] xMin] && [$wire xMax] == [[$block getDieArea] xMax]} {
            lappend straps [list [$wire yMin] [$wire yMax] $name [$wire xMin] [$wire xMax]]
        }
    }
}
set straps [lsort -integer -index 0 $straps]

# Each gap to a strap of the other rail is shared by the two straps beside it.
set shapes {}
for {set index 0} {$index < [llength $straps]} {incr index} {
    lassign [lindex $straps $index] bottom top name west east
    if {$top < $lower_row} {
        continue
    }
    set below [expr {$index > 0 ? [lindex $straps [expr {$index - 1}] 1] : $bottom}]
    set above [expr {$index < [llength $straps] - 1 ? [lindex $straps [expr {$index + 1}] 0] : $top}]
    set down [expr {max(0, ($bottom - $below - $rail_space) / 2)}]
    set up   [expr {max(0, ($above - $top - $rail_space) / 2)}]
    set room [expr {$strap_width - ($top - $bottom)}]
    if {$down + $up > $room} {
        if {$down > $up} {
            set down [expr {max(0, $room - $up)}]
        } else {
            set up [expr {max(0, $room - $down)}]
        }
    }
    # on the kit's 5 nm grid
    set down [expr {$down / 5 * 5}]
    set up   [expr {$up / 5 * 5}]
    if {$down > 0} {
        lappend shapes [list $name $supply_layer $west [expr {$bottom - $down}] $east $bottom]
    }
    if {$up > 0} {
        lappend shapes [list $name $supply_layer $west $top $east [expr {$top + $up}]]
    }
}

# No signal wire may lie on TopMetal2.
set signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    set item [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $item]} {
        if {![$item isVia] && [$item getTechLayer] eq $strap_layer} {
            incr signal
        }
    }
}
if {$signal} {
    error "ir eco: $signal signal wires on $supply_layer"
}

foreach shape $shapes {
    odb::dbSBox_create [lindex [[$block findNet [lindex $shape 0]] getSWires] 0] $strap_layer {*}[lrange $shape 2 5] STRIPE
}

# The shapes are listed, so that the layout before the ECO can be written from the final one.
set file [open $build/ir_eco.txt w]
foreach shape $shapes {
    puts $file $shape
}
close $file
set area 0.0
foreach shape $shapes {
    lassign [lrange $shape 2 5] west south east north
    set area [expr {$area + double($east - $west) * ($north - $south)}]
}
set die [$block getDieArea]
puts "ir eco: [llength $shapes] $supply_layer shapes widen the straps of both rails north of the lower bank row, [format %.0f [expr {$area / 1e6}]] um2, [format %.1f [expr {100.0 * $area / ([$die dx] * double([$die dy]))}]]% of the die; 0 signal nets routed again"

# CHECKS
detailed_route -check_only -output_drc $build/reports/final_drc.rpt

stage_save final
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
stage_report final
