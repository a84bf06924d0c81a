source flow/compositor/setup.tcl
source flow/lib/floorplan.tcl

# CHECK_DEF names another layout, such as a copy with a fault, in place of the placed one.
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/3_place.def"}]

# TARGETS
set target_aspect      1.5
set target_utilization 0.53
set utilization_margin 0.05
set target_channel     100.0
set target_halo        5.0
set target_chains      2
set target_top_layer   Metal5
set target_supply      TopMetal1
set target_order       {slab_even_* slab_odd_* ctl_* cfg_* drain_* bist_* clk rst_n test_mode scan_en scan_in* scan_out*}

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $macros {
    read_lef $kit_platform/lef/$macro.lef
}
read_def $def

set block  [ord::get_db_block]
set misses 0
proc result {name ok text} {
    global misses
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} {
        incr misses
    }
}
proc um {value} {
    ord::dbu_to_microns $value
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set aspect [expr {$core_h / $core_w}]
result aspect [expr {abs($aspect - $target_aspect) < 0.01}] "core [format %.2f $core_w] x [format %.2f $core_h] um, height/width [format %.3f $aspect]"

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ($core_w * $core_h)}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    "[format %.1f [expr {100 * $utilization}]]% with the macros, target [expr {100 * $target_utilization}]% +/- [expr {100 * $utilization_margin}]"

# RAY BANKS
set banks [insts_of_master RM_IHPSG13_1P_1024x64_c2_bm_bist]
result bank_count [expr {[llength $banks] == 2}] "[llength $banks] ray banks"
if {[llength $banks] == 2} {
    lassign $banks bank0 bank1
    set box0 [$bank0 getBBox]
    set box1 [$bank1 getBBox]
    result bank0_orient [expr {[$bank0 getOrient] eq "MX"}] "[$bank0 getName] is [$bank0 getOrient], MX faces its pins north"
    result bank1_orient [expr {[$bank1 getOrient] eq "R0"}] "[$bank1 getName] is [$bank1 getOrient], R0 faces its pins south"
    # The banks stand off the corner by less than one gcell, so that their edges meet the
    # global routing grid.
    set offset_x [um [expr {[$box0 xMin] - [$core xMin]}]]
    set offset_y [um [expr {[$box0 yMin] - [$core yMin]}]]
    result bank0_corner [expr {$offset_x >= 0 && $offset_x < $gcell_size && $offset_y >= 0 && $offset_y < $gcell_size}] \
        "bank 0 at ([um [$box0 xMin]], [um [$box0 yMin]]), core corner ([um [$core xMin]], [um [$core yMin]])"
    result bank1_west [expr {[$box1 xMin] == [$box0 xMin]}] "bank 1 at x [um [$box1 xMin]], bank 0 at x [um [$box0 xMin]]"
    set channel [um [expr {[$box1 yMin] - [$box0 yMax]}]]
    result channel [expr {$channel >= $target_channel && $channel < $target_channel + 10.0}] "[format %.2f $channel] um between the pin rows"
    set column [um [expr {[$core xMax] - [$box0 xMax]}]]
    result column [expr {$column >= 250.0}] "[format %.1f $column] um east of the banks"

    # KEEP-OUTS
    set grow [ord::microns_to_dbu $target_halo]
    set inside 0
    set rows 0
    foreach bank $banks {
        set box [$bank getBBox]
        set x1 [expr {[$box xMin] - $grow}]
        set y1 [expr {[$box yMin] - $grow}]
        set x2 [expr {[$box xMax] + $grow}]
        set y2 [expr {[$box yMax] + $grow}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
                incr inside
            }
        }
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                incr rows
            }
        }
    }
    result halo_cells [expr {$inside == 0}] "$inside cells within $target_halo um of a ray bank"
    result halo_rows [expr {$rows == 0}] "$rows rows within $target_halo um of a ray bank"
    set fill 0.0
    set channel_area [expr {[um [expr {[$box1 yMin] - [$box0 yMax]}]] * [um [$box0 dx]]}]
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$cell yMin] >= [$box0 yMax] && [$cell yMax] <= [$box1 yMin] && [$cell xMax] <= [$box0 xMax]} {
            set fill [expr {$fill + [um [$cell dx]] * [um [$cell dy]]}]
        }
    }
    result channel_room [expr {$fill / $channel_area < 0.5}] \
        "channel [format %.0f [expr {100 * $fill / $channel_area}]]% full, room for the hold delay cells"

    set far {}
    foreach bank $banks {
        foreach iterm [$bank getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $bank} {
                    continue
                }
                set cell [[$load getInst] getBBox]
                set distance [expr {abs([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2 + abs([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2}]
                if {[um $distance] > 30.0} {
                    lappend far [[$load getInst] getName]
                }
            }
        }
    }
    result read_registers [expr {[llength $far] == 0}] "[llength $far] loads of the SRAM outputs more than 30 um from their pin [lrange $far 0 2]"
}

# PINS
set die [$block getDieArea]
set ordered [ports_in_order $target_order]
set off_north {}
set last_x -1
set out_of_order {}
foreach name $ordered {
    set bterm [$block findBTerm $name]
    set placed 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set placed 1
            if {[$box yMax] != [$die yMax]} {
                lappend off_north $name
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x <= $last_x} {
                lappend out_of_order $name
            }
            set last_x $x
        }
    }
    if {!$placed} {
        lappend off_north $name
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
result pin_list [expr {[llength $ordered] == $signal_ports}] "[llength $ordered] of $signal_ports signal ports named by the order"
result pin_side [expr {[llength $off_north] == 0}] "[llength $off_north] ports off the north edge [lrange $off_north 0 4]"
result pin_order [expr {[llength $out_of_order] == 0}] "[llength $out_of_order] ports out of data-flow order [lrange $out_of_order 0 4]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {!$supply && [$layer getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
            if {$supply && [$layer getName] ne $target_supply} {
                lappend high [$bterm getName]
            }
        }
    }
}
result pin_layers [expr {[llength $high] == 0}] "signal pins at most on $target_top_layer, supply pins on $target_supply"
lassign [split $route_layers -] routed_bottom routed_top
result route_setting [expr {[[$tech findLayer $routed_top] getRoutingLevel] <= $top_level && [[$tech findLayer $routed_bottom] getRoutingLevel] >= 1 && $supply_layer eq $target_supply}] \
    "flow routes signals on $route_layers, supply pins on $supply_layer"
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    dict set supplies [$layer getName] 1
                }
            }
        }
    }
}
result grid_layers [expr {[lsort [dict keys $supplies]] eq [lsort {Metal1 Metal5 TopMetal1}]}] "supply wires on [lsort [dict keys $supplies]]"

# SCAN CHAINS
# A chain is followed from its input port through buffers to each scan data pin, and from that
# flop's output to the next, until it reaches its output port.
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

set stitched {}
set chain_ok 1
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set last ""
    set ended 0
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[$load getName] eq "scan_out\[$chain\]"} {
                set ended 1
            } elseif {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$ended || $next eq "" || [dict exists $stitched [$next getName]]} {
            break
        }
        dict set stitched [$next getName] $chain
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
    }
    set sync_end [expr {$last ne "" && [string match $scan_sync_first [$last getName]]}]
    result chain$chain [expr {$ended && $length > 0 && !$sync_end}] \
        "scan_in\[$chain\] to scan_out\[$chain\] through $length flops[expr {$sync_end ? ", ends on a synchronizer's first stage" : ""}]"
}

# A spare flop stays plain and off the chains, and drives nothing until an ECO uses it.
set plain 0
set scan 0
set spare 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan
    } elseif {[dict exists $scan_swap [[$inst getMaster] getName]]} {
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loaded 1
            }
        }
        if {[string match spare_* [$inst getName]] && !$loaded} {
            incr spare
        } else {
            incr plain
        }
    }
}
result scan_flops [expr {$plain == 0 && [dict size $stitched] == $scan}] \
    "$scan scan flops, [dict size $stitched] on the chains, $plain flops without scan, $spare spare flops"
result chain_setting [expr {$scan_chains == $target_chains}] "flow stitches $scan_chains chains"

puts [expr {$misses ? "FLOORPLAN FAIL ($misses)" : "FLOORPLAN PASS"}]
if {$misses} {
    exit 1
}
