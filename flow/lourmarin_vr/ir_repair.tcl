source flow/lourmarin_vr/setup.tcl
source flow/lib/floorplan.tcl

top_open 3_pdn
set block [ord::get_db_block]
set repair [expr {[info exists ::env(IR_REPAIR)] ? $::env(IR_REPAIR) : 1}]
set shapes {}

# STRAP ENDS ON TOPMETAL2 STRAPS
# pdngen places no via where a TopMetal1 strap ends inside a TopMetal2 strap of its net with less
# overlap than a via needs. The grid's straps north of the partitions start just inside the VDD
# TopMetal2 strap along the partitions' port edge, so that strap, which also feeds the partitions'
# pins, reached the northern grid only through the channel straps and read the partitions' drop,
# and so did the channel ends hanging on it. Each such strap end gets a via of two cut rows, and
# the TopMetal2 strap is widened under the row of those ends to hold it. TopMetal2 carries power
# only, so the widening takes no signal track.

# The full crossing of each strap width, the via with the most cuts on it, gives the cut size,
# spacing and enclosure.
set crossing_vias [dict create]
foreach via [$block getVias] {
    if {![$via hasParams] || [[$via getTopLayer] getName] ne $supply_layer} {
        continue
    }
    set width [[$via getBBox] getDX]
    set rows [[$via getViaParams] getNumCutRows]
    if {![dict exists $crossing_vias $width] || $rows > [[[dict get $crossing_vias $width] getViaParams] getNumCutRows]} {
        dict set crossing_vias $width $via
    }
}

proc crossing_via {width} {
    global crossing_vias
    if {![dict exists $crossing_vias $width]} {
        error "ir repair: the grid has no TopMetal1 to TopMetal2 via on a strap [ord::dbu_to_microns $width] um wide"
    }
    dict get $crossing_vias $width
}

# Name, parameters and height of the via of two cut rows for a strap end of the given width.
# The name follows pdngen's.
set cut_rows 2
proc joint_via {width} {
    global cut_rows
    set params [[crossing_via $width] getViaParams]
    set enclosure [$params getYBottomEnclosure]
    $params setNumCutRows $cut_rows
    $params setYTopEnclosure $enclosure
    set height [expr {$cut_rows * [$params getYCutSize] + ($cut_rows - 1) * [$params getYCutSpacing] + 2 * $enclosure}]
    set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    list [join [list via6_7 $width $height $cut_rows [$params getNumCutCols] $pitch $pitch] _] $params $height
}

# An end counts when it lies inside the TopMetal2 strap or short of it by less than this.
set joint_reach [ord::microns_to_dbu 10.0]

foreach name {VDD VSS} {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set verticals {}
    set horizontals {}
    set joints {}
    foreach wire [$swire getWires] {
        if {[$wire isVia]} {
            set via [$wire getBlockVia]
            if {$via ne "NULL" && [[$via getTopLayer] getName] eq $supply_layer} {
                lappend joints [concat [$wire getViaXY] [$wire yMin] [$wire yMax]]
            }
        } elseif {[[$wire getTechLayer] getName] eq "TopMetal1" && [$wire getDY] > [$wire getDX]} {
            lappend verticals [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        } elseif {[[$wire getTechLayer] getName] eq $supply_layer && [$wire getDX] > [$wire getDY]} {
            lappend horizontals [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }

    foreach strap $horizontals {
        lassign $strap west south east north
        set widen_north {}
        set widen_south {}
        foreach vertical $verticals {
            lassign $vertical left bottom right top
            if {$left < $west || $right > $east} {
                continue
            }
            set joined 0
            foreach joint $joints {
                lassign $joint x y low high
                if {$x > $left && $x < $right && $y > $south && $y < $north && $low < $top && $high > $bottom} {
                    set joined 1
                }
            }
            if {$joined} {
                continue
            }
            set middle [expr {($left + $right) / 2}]
            set joint_height [lindex [joint_via [expr {$right - $left}]] 2]
            if {$bottom > $south && $bottom < $north + $joint_reach && $top > $north} {
                lappend widen_north [list $left $right [expr {$bottom + $joint_height}]]
                lappend shapes [list $name via $middle [expr {$bottom + $joint_height / 2}] [expr {$right - $left}]]
            } elseif {$top < $north && $top > $south - $joint_reach && $bottom < $south} {
                lappend widen_south [list $left $right [expr {$top - $joint_height}]]
                lappend shapes [list $name via $middle [expr {$top - $joint_height / 2}] [expr {$right - $left}]]
            }
        }
        if {[llength $widen_north]} {
            set edge [tcl::mathfunc::max {*}[lmap end $widen_north { lindex $end 2 }]]
            if {$edge > $north} {
                lappend shapes [list $name $supply_layer [tcl::mathfunc::min {*}[lmap end $widen_north { lindex $end 0 }]] \
                    $north [tcl::mathfunc::max {*}[lmap end $widen_north { lindex $end 1 }]] $edge]
            }
        }
        if {[llength $widen_south]} {
            set edge [tcl::mathfunc::min {*}[lmap end $widen_south { lindex $end 2 }]]
            if {$edge < $south} {
                lappend shapes [list $name $supply_layer [tcl::mathfunc::min {*}[lmap end $widen_south { lindex $end 0 }]] \
                    $edge [tcl::mathfunc::max {*}[lmap end $widen_south { lindex $end 1 }]] $south]
            }
        }
    }
}
set strap_ends [llength [lsearch -all -index 1 $shapes via]]
set widenings [llength [lsearch -all -index 1 $shapes $supply_layer]]
if {$repair} {
    foreach shape $shapes {
        set swire [lindex [[$block findNet [lindex $shape 0]] getSWires] 0]
        if {[lindex $shape 1] eq "via"} {
            lassign [joint_via [lindex $shape 4]] via_name params
            set via [$block findVia $via_name]
            if {$via eq "NULL"} {
                set via [odb::dbVia_create $block $via_name]
                $via setViaParams $params
            }
            odb::dbSBox_create $swire $via {*}[lrange $shape 2 3] STRIPE
        } else {
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer [lindex $shape 1]] {*}[lrange $shape 2 5] STRIPE
        }
    }
}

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

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    set crossings {}
    set north 0
    set vias [lmap shape [lsearch -all -inline -index 0 $shapes $name] {
        expr {[lindex $shape 1] eq "via" ? [lrange $shape 2 3] : [continue]}
    }]
    foreach wire [$swire getWires] {
        if {[$wire isVia]} {
            lappend vias [$wire getViaXY]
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
        set via [crossing_via [$wire getDX]]
        lappend shapes [list $name TopMetal1 [$wire xMin] $bottom [$wire xMax] $north]
        if {$repair} {
            odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] $bottom [$wire xMax] $north STRIPE
        }
        foreach crossing $crossings {
            set centre [expr {([$crossing yMin] + [$crossing yMax]) / 2}]
            # A crossing that already has a via, such as a strap end's, gets no second one.
            set joined 0
            foreach point $vias {
                lassign $point x y
                if {$x >= [$wire xMin] && $x <= [$wire xMax] && $y >= [$crossing yMin] && $y <= [$crossing yMax]} {
                    set joined 1
                }
            }
            if {!$joined && [$crossing yMin] >= $bottom && [$crossing yMax] <= $north && [$crossing getDY] >= [[$via getBBox] getDY]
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
set vias [expr {[llength [lsearch -all -index 1 $shapes via]] - $strap_ends}]
puts "ir repair: [expr {$repair ? {} : {not }}]applied, $strap_ends vias on strap ends with $widenings $supply_layer straps widened, $straps channel straps carried north with $vias vias"

stage_save 3_repair
