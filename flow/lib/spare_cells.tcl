# CLUSTER MIX
# The kit has no flop without a reset, so sg13g2_dfrbpq_1 stands in for one and keeps its
# RESET_B on the tie-high cell when an ECO takes it.
set spare_mix {
    sg13g2_inv_2    2
    sg13g2_nand2_2  2
    sg13g2_nor2_2   2
    sg13g2_mux2_1   1
    sg13g2_dfrbp_1  1
    sg13g2_dfrbpq_1 1
    sg13g2_slgcp_1  1
}
set spare_high_pins {RESET_B}
set spare_tie_loads 8

# Flops and the clock gate stay free of dont_touch, because a dont_touch flop stops the clock
# tree builder (ODB-0370). They have no load and their clock pins are tied low, so no repair
# or tree reaches them.
set spare_free_masters {sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_slgcp_1}

# Places spare clusters on a grid of the given pitch (um) over each region {x0 y0 x1 y1} (um),
# the core by default. count is the number of spare cells, or below 1 a fraction of the logic
# cells already in the block, and sets whole copies of the mix per cluster. A cluster goes on
# the row spot within half a pitch of its grid point that overlaps the least movable cell
# width, and never on a fixed cell, macro halo, blockage or outside the rows. Returns the
# number of spare cells.
proc spare_cells {count pitch {regions {}} {prefix spare}} {
    global spare_mix spare_high_pins spare_tie_loads spare_free_masters kit_tie_low kit_tie_high
    set block [ord::get_db_block]
    set db [ord::get_db]
    set step [ord::microns_to_dbu $pitch]
    set half [expr {$step / 2}]

    # REGIONS
    if {![llength $regions]} {
        set core [$block getCoreArea]
        set boxes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
    } else {
        set boxes [lmap region $regions { lmap value $region { ord::microns_to_dbu $value } }]
    }

    # ROWS
    set rows {}
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_height [$box dy]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
    }
    if {![dict size $rows]} {
        error "spare cells: the block has no rows"
    }
    set row_base [tcl::mathfunc::min {*}[dict keys $rows]]

    # OCCUPIED SITES
    # Fixed cells, macros with their halos and blockages are hard, placed movable cells are soft.
    set taken {}
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![string match ${prefix}_* [$inst getName]]} {
            incr logic
        }
        set status [$inst getPlacementStatus]
        if {$status eq "NONE" || $status eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set hard [expr {$status in {FIRM LOCKED COVER} || [$master isBlock]}]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        set taken [spare_take $taken $rows $row_base $row_height $x0 $y0 $x1 $y1 $hard]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set taken [spare_take $taken $rows $row_base $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
    }

    # GRID POINTS
    set points {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set columns [expr {max(1, round(double($x1 - $x0) / $step))}]
        set lines   [expr {max(1, round(double($y1 - $y0) / $step))}]
        for {set line 0} {$line < $lines} {incr line} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend points [list \
                    [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}] \
                    [expr {$y0 + round(($line + 0.5) * ($y1 - $y0) / $lines)}] $box]
            }
        }
    }

    # CLUSTER CONTENT
    set set_size 0
    foreach {name number} $spare_mix {
        incr set_size $number
    }
    set target [expr {$count < 1 ? $count * $logic : $count}]
    set sets [expr {max(1, round(double($target) / ([llength $points] * $set_size)))}]
    set low_loads 0
    set high_loads 0
    foreach {name number} $spare_mix {
        foreach mterm [[$db findMaster $name] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$mterm getName] in $spare_high_pins} {
                incr high_loads [expr {$number * $sets}]
            } else {
                incr low_loads [expr {$number * $sets}]
            }
        }
    }
    set cells {}
    for {set index 0} {$index < ($low_loads + $spare_tie_loads - 1) / $spare_tie_loads} {incr index} {
        lappend cells [lindex $kit_tie_low 0]
    }
    for {set index 0} {$index < ($high_loads + $spare_tie_loads - 1) / $spare_tie_loads} {incr index} {
        lappend cells [lindex $kit_tie_high 0]
    }
    for {set index 0} {$index < $sets} {incr index} {
        foreach {name number} $spare_mix {
            lappend cells {*}[lrepeat $number $name]
        }
    }
    set width 0
    foreach name $cells {
        incr width [[$db findMaster $name] getWidth]
    }

    # PLACEMENT
    set placed {}
    set centres {}
    set clusters 0
    set overlap 0
    set skipped 0
    foreach point $points {
        lassign $point px py box
        lassign $box bx0 by0 bx1 by1
        set best {}
        set best_cost 0
        dict for {y segments} $rows {
            if {$y < $by0 || $y + $row_height > $by1 || abs($y + $row_height / 2 - $py) > $half} {
                continue
            }
            set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
            foreach segment $segments {
                lassign $segment sx0 sx1 spacing orient
                set low  [expr {max($sx0, $bx0, $px - $half)}]
                set high [expr {min($sx1, $bx1, $px + $half) - $width}]
                set low  [expr {$sx0 + (($low - $sx0 + $spacing - 1) / $spacing) * $spacing}]
                for {set x $low} {$x <= $high} {incr x [expr {8 * $spacing}]} {
                    set end [expr {$x + $width}]
                    set soft 0
                    set blocked 0
                    foreach interval $intervals {
                        lassign $interval ix0 ix1 hard
                        if {$ix1 <= $x || $ix0 >= $end} {
                            continue
                        }
                        if {$hard} {
                            set blocked 1
                            break
                        }
                        incr soft [expr {min($ix1, $end) - max($ix0, $x)}]
                    }
                    if {$blocked} {
                        continue
                    }
                    set cost [expr {20 * $soft + abs($x + $width / 2 - $px) + abs($y + $row_height / 2 - $py)}]
                    if {![llength $best] || $cost < $best_cost} {
                        set best [list $x $y $orient $soft]
                        set best_cost $cost
                    }
                }
            }
        }
        if {![llength $best]} {
            incr skipped
            continue
        }

        lassign $best x y orient soft
        incr clusters
        incr overlap $soft
        set low_net {}
        set high_net {}
        set low_count $spare_tie_loads
        set high_count $spare_tie_loads
        set ties 0
        set insts {}
        foreach name $cells {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${clusters}_[llength $insts]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
            lappend insts $inst
            dict incr placed $name
        }

        # TIES
        set low_ties {}
        set high_ties {}
        foreach inst $insts {
            set name [[$inst getMaster] getName]
            if {$name eq [lindex $kit_tie_low 0]} {
                lappend low_ties $inst
            } elseif {$name eq [lindex $kit_tie_high 0]} {
                lappend high_ties $inst
            }
        }
        foreach inst $insts {
            if {[[$inst getMaster] getName] in [list [lindex $kit_tie_low 0] [lindex $kit_tie_high 0]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] in $spare_high_pins} {
                    if {$high_count == $spare_tie_loads} {
                        set high_net [spare_tie_net [lindex $high_ties 0] [lindex $kit_tie_high 1]]
                        set high_ties [lrange $high_ties 1 end]
                        set high_count 0
                    }
                    $iterm connect $high_net
                    incr high_count
                } else {
                    if {$low_count == $spare_tie_loads} {
                        set low_net [spare_tie_net [lindex $low_ties 0] [lindex $kit_tie_low 1]]
                        set low_ties [lrange $low_ties 1 end]
                        set low_count 0
                    }
                    $iterm connect $low_net
                    incr low_count
                }
            }
        }
        foreach inst $insts {
            if {[[$inst getMaster] getName] ni $spare_free_masters} {
                $inst setDoNotTouch 1
            }
        }
        set taken [spare_take $taken $rows $row_base $row_height [lindex $best 0] $y [expr {[lindex $best 0] + $width}] [expr {$y + $row_height}] 1]
        lappend centres [list [expr {[lindex $best 0] + $width / 2}] [expr {$y + $row_height / 2}]]
    }
    if {!$clusters} {
        error "spare cells: no room for a cluster in [llength $points] grid points"
    }

    # REACH
    # Largest distance along x plus y from a point of the rows in the regions to a cluster centre
    set sample [ord::microns_to_dbu 10.0]
    set reach 0
    dict for {y segments} $rows {
        set my [expr {$y + $row_height / 2}]
        foreach segment $segments {
            lassign $segment sx0 sx1
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$my < $by0 || $my > $by1} {
                    continue
                }
                for {set mx [expr {max($sx0, $bx0)}]} {$mx <= min($sx1, $bx1)} {incr mx $sample} {
                    set nearest -1
                    foreach centre $centres {
                        set distance [expr {abs([lindex $centre 0] - $mx) + abs([lindex $centre 1] - $my)}]
                        if {$nearest < 0 || $distance < $nearest} {
                            set nearest $distance
                        }
                    }
                    set reach [expr {max($reach, $nearest)}]
                }
            }
        }
    }

    set spares 0
    set listing {}
    dict for {name number} $placed {
        lappend listing "$name $number"
        if {$name ne [lindex $kit_tie_low 0] && $name ne [lindex $kit_tie_high 0]} {
            incr spares $number
        }
    }
    puts "spare cells: $spares in $clusters clusters at a pitch of $pitch um, [join $listing {, }]; every row point within [format %.1f [ord::dbu_to_microns $reach]] um (x plus y) of a cluster; $logic logic cells before"
    puts "spare cells: $skipped grid points without room, [format %.1f [ord::dbu_to_microns $overlap]] um of placed cells to move aside"
    return $spares
}

# Adds a box to the occupied intervals of every row that it crosses.
proc spare_take {taken rows base height x0 y0 x1 y1 hard} {
    set first [expr {max(0, ($y0 - $base) / $height)}]
    set last  [expr {($y1 - $base - 1) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
        set y [expr {$base + $index * $height}]
        if {[dict exists $rows $y]} {
            dict lappend taken $y [list $x0 $x1 $hard]
        }
    }
    return $taken
}

proc spare_tie_net {tie pin} {
    set net [odb::dbNet_create [ord::get_db_block] "[$tie getName]_$pin"]
    $net setSigType SIGNAL
    [$tie findITerm $pin] connect $net
    return $net
}
