source flow/lourmarin_vr/setup.tcl
source flow/lib/floorplan.tcl

top_open 3_pdn
set block [ord::get_db_block]
set repair [expr {[info exists ::env(IR_REPAIR)] ? $::env(IR_REPAIR) : 1}]

# CHANNEL STRAPS
# The maps of the layout before repair showed the channels between partitions 0 and 1 and
# between partitions 2 and 3 as hot spots on VSS. Their TopMetal1 straps stop at the partitions'
# north edge and reach the northern grid only through the TopMetal2 straps over the partitions,
# which carry the partitions' current. The middle channel's straps run the full height and read
# low. Each channel strap that stops at the partitions' north edge is carried on to the north end
# of its net's TopMetal1 straps, with a via to every TopMetal2 strap of its net that it crosses.
set channels {}
set partitions [lsort -integer -index 0 [lmap inst [insts_of_master $partition] {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMax]
}]]
for {set index 1} {$index < [llength $partitions]} {incr index} {
    lappend channels [list [lindex $partitions [expr {$index - 1}] 1] [lindex $partitions $index 0]]
}
set partition_top [lindex $partitions 0 2]
set reach [ord::microns_to_dbu 20.0]

set shapes {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    set crossings {}
    set north 0
    foreach wire [$swire getWires] {
        if {[$wire isVia]} {
            continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer eq "TopMetal1"} {
            set north [expr {max($north, [$wire yMax])}]
            lappend straps $wire
        } elseif {$layer eq $supply_layer && [$wire getDX] > [$wire getDY]} {
            lappend crossings $wire
        }
    }
    set via [$block findVia via6_7_4000_24000_12_2_1960_1960]
    if {$via eq "NULL"} {
        error "ir repair: the grid has no TopMetal1 to TopMetal2 via of a full strap crossing"
    }

    foreach wire $straps {
        set middle [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set inside 0
        foreach channel $channels {
            if {$middle > [lindex $channel 0] && $middle < [lindex $channel 1]} {
                set inside 1
            }
        }
        if {!$inside || abs([$wire yMax] - $partition_top) > $reach} {
            continue
        }
        set bottom [$wire yMax]
        lappend shapes [list $name TopMetal1 [$wire xMin] $bottom [$wire xMax] $north]
        if {$repair} {
            odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] $bottom [$wire xMax] $north STRIPE
        }
        foreach crossing $crossings {
            set centre [expr {([$crossing yMin] + [$crossing yMax]) / 2}]
            if {[$crossing yMin] >= $bottom && [$crossing yMax] <= $north
                && [$crossing xMin] <= [$wire xMin] && [$crossing xMax] >= [$wire xMax]} {
                lappend shapes [list $name via $middle $centre]
                if {$repair} {
                    odb::dbSBox_create $swire $via $middle $centre STRIPE
                }
            }
        }
    }
}

# The shapes are listed, so that the layout before repair can be written from the final one.
set file [open $build/ir_repair.txt w]
foreach shape $shapes {
    puts $file $shape
}
close $file
set straps [llength [lsearch -all -index 1 $shapes TopMetal1]]
puts "ir repair: [expr {$repair ? {} : {not }}]applied, $straps channel straps carried north with [expr {[llength $shapes] - $straps}] vias"

stage_save 3_repair
