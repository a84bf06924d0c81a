source flow/lourmarin_vr/setup.tcl
source flow/lib/floorplan.tcl

top_open 2_floorplan

# SUPPLIES
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, vertical TopMetal1 straps and horizontal TopMetal2 straps, which carry power
# only and run to the die's edges, where the supply enters. Metal1 and Metal5 both run east-west,
# so the rails are tied straight to TopMetal1.
# The whole block's current spreads from five points a rail along the TopMetal2 straps, so they
# cover 60% of the die (the kit allows 25 to 70%). Straps 10 um wide at a 100 um pitch dropped
# 1.25% at virus power, over the 1.0% of the top's share.
# The rails meet each TopMetal1 strap through stacks of four cuts, not ten: a stack as wide as the
# strap blocked eight Metal2 and Metal4 tracks at every rail, and the global route overflowed in
# the strap columns above the partitions' ports.
# A strap pair is 3 um straps 2 um apart, with both stacks of a rail inside one gcell of the
# global router, because each stack takes Metal3 and Metal5 tracks from the whole gcell and the
# last edges over capacity in the crossbar strip lay in gcells with a stack. The pitch is eleven
# gcells, so that every pair stands alike on the grid.
set strap_width   3.0
set strap_spacing 2.0
set strap_pitch   79.2
set core_x_min [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set first_centre [expr {ceil(($core_x_min + 20.0) / $gcell_size) * $gcell_size + $gcell_size / 2 - ($strap_width + $strap_spacing) / 2}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$first_centre - $core_x_min}]
add_pdn_stripe -grid core -layer $supply_layer -width 24.0 -spacing 8.0 -pitch 80.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers [list TopMetal1 $supply_layer]

# SLAB BANKS
# The banks' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 straps at a pitch
# below the 38.8 um height of the short VDD! pins cross every pin of all three nets. The offset
# keeps each VDD strap off the ends of the VDD! and VDDARRAY! pins in both bank rows, where a
# strap that only grazes a pin gets no via.
define_pdn_grid -name slab_bank -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slab_bank -layer Metal5 -width 2.2 -spacing 2.0 -pitch 30.24 -offset 20.8
add_pdn_connect -grid slab_bank -layers {Metal4 Metal5}
add_pdn_connect -grid slab_bank -layers {Metal5 TopMetal1}

# PARTITIONS
# Their supply pins are their own TopMetal1 straps, joined straight to the TopMetal2 straps
# that cross them.
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partition -layers [list TopMetal1 $supply_layer]

pdngen

# WIDER TOPMETAL2 STRAPS IN THE NORTH
# The north taps sit at the die's corners, and their current reaches the slab banks and the
# crossbar along the TopMetal2 straps, the northmost strap carrying most of it over its first
# millimetre. Every strap of both rails from the one that crosses the lower bank row to the north
# edge is 30 um wide instead of 24, grown into the gaps beside it. 30 um is the widest TopMetal2
# that needs no slit (Slt.c.TM2, one of the kit's extra rules, which sign-off leaves out at the
# top), and a strap stays 6 um or more from the other rail, above the 5 um that wide straps need
# (TM2.bR). TopMetal2 carries power only, so no signal track is lost.
set wide_strap [ord::microns_to_dbu 30.0]
set rail_space [ord::microns_to_dbu 6.0]
set supply_tech_layer [[ord::get_db_tech] findLayer $supply_layer]
set block [ord::get_db_block]
set banks [insts_of_master RM_IHPSG13_1P_256x64_c2_bm_bist]
set lower_row [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
set die [$block getDieArea]
set straps {}
foreach name {VDD VSS} {
    foreach wire [[lindex [[$block findNet $name] getSWires] 0] getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $supply_tech_layer && [$wire getDX] > [$wire getDY]
            && [$wire xMin] == [$die xMin] && [$wire xMax] == [$die xMax]} {
            lappend straps [list [$wire yMin] [$wire yMax] $name $wire]
        }
    }
}
set straps [lsort -integer -index 0 $straps]

# Each gap to a strap of the other rail is shared by the two straps beside it.
set widened 0
for {set index 0} {$index < [llength $straps]} {incr index} {
    lassign [lindex $straps $index] bottom top name wire
    if {$top < $lower_row} {
        continue
    }
    set below [expr {$index > 0 ? [lindex $straps [expr {$index - 1}] 1] : $bottom}]
    set above [expr {$index < [llength $straps] - 1 ? [lindex $straps [expr {$index + 1}] 0] : $top}]
    set down [expr {max(0, ($bottom - $below - $rail_space) / 2)}]
    set up   [expr {max(0, ($above - $top - $rail_space) / 2)}]
    set room [expr {$wide_strap - ($top - $bottom)}]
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
    set swire [lindex [[$block findNet $name] getSWires] 0]
    odb::dbSBox_destroy $wire
    odb::dbSBox_create $swire $supply_tech_layer [$die xMin] [expr {$bottom - $down}] [$die xMax] [expr {$top + $up}] STRIPE
    incr widened
}
puts "wide $supply_layer straps: $widened straps from y [format %.2f [ord::dbu_to_microns $lower_row]] um to the north edge"

# STRAPS OVER THE SLAB AND CROSSBAR
# Every other strap pair is cut out between the partitions' port edges and the top of the upper
# bank row, with its stacks and vias, except across the slab channel. Each stack takes Metal3 and
# Metal5 tracks from its gcell, and TopMetal1 is the only layer that crosses the banks: the last
# edges over capacity lay in the crossbar strip's stack gcells and over the banks. The banks and
# the crossbar's cells draw their supply through the pairs that remain. The slab channel keeps
# every pair with a stack on every rail, because its read registers, arbiters and the drivers
# of the upper banks' pins draw several times the top's mean current density, and rails fed
# every 158.4 um there stood 20% above their neighbours. Within the port band along the
# partitions' port edges, where the crossbar's nets turn into the ports, a kept pair meets only
# every other rail of its net. Further north the crossbar's drivers draw too much current for that.
# The cut starts two rows above the port edges, so that the short rails of the channels' top rows
# keep the stacks that join them.
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap inst [insts_of_master $partition] { [$inst getBBox] yMax }]]
    + [ord::microns_to_dbu 7.56]}]
set band_top    [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]]
set lower_banks [lmap inst $banks { expr {[$inst getOrient] eq "MX" ? $inst : [continue]} }]
set upper_banks [lmap inst $banks { expr {[$inst getOrient] eq "MX" ? [continue] : $inst} }]
set lower_edge [tcl::mathfunc::max {*}[lmap inst $lower_banks { [$inst getBBox] yMax }]]
set upper_edge [tcl::mathfunc::min {*}[lmap inst $upper_banks { [$inst getBBox] yMin }]]
# A segment end less than 10 um short of a TopMetal2 strap of its net gets a joint from the repair
# stage, which widens that strap into the other rail's. Such an end is moved 10 um clear of the
# strap instead, which costs no rail beside the banks, whose rows start 5 um off them.
set joint_reach [ord::microns_to_dbu 10.0]
set bank_clearance [ord::microns_to_dbu [expr {2 * $gcell_size}]]
set segments 0
set pitch [ord::microns_to_dbu $strap_pitch]
set middle_index [expr {round(([[$block getDieArea] xMax] / 2.0 - [ord::microns_to_dbu $first_centre]) / $pitch)}]
set cut_straps 0
set cut_vias 0
set thinned 0
set strip_top [expr {$band_bottom + [ord::microns_to_dbu $port_band]}]
set core_y_min [[$block getCoreArea] yMin]
set row_pitch [ord::microns_to_dbu 3.78]
foreach name {VDD VSS} {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set channel_bottom $lower_edge
    set channel_top    $upper_edge
    foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_layer || [$wire getDX] < [$wire getDY]} {
            continue
        }
        if {[$wire yMax] > $lower_edge - $joint_reach && [$wire yMax] < $lower_edge + $joint_reach} {
            set channel_bottom [expr {max($channel_bottom, [$wire yMax] + $joint_reach)}]
        }
        if {[$wire yMin] < $upper_edge + $joint_reach && [$wire yMin] > $upper_edge - $joint_reach} {
            set channel_top [expr {min($channel_top, [$wire yMin] - $joint_reach)}]
        }
    }
    set straps {}
    set band_vias {}
    set north_stacks {}
    set low_vias {}
    set strip_stacks {}
    foreach wire [$swire getWires] {
        if {![$wire isVia]} {
            if {[[$wire getTechLayer] getName] eq "TopMetal1" && [$wire yMin] < $band_top && [$wire yMax] > $band_bottom} {
                lappend straps $wire
            }
            continue
        }
        lassign [$wire getViaXY] x y
        if {$y < $band_bottom} {
            lappend low_vias [list $x $y]
            continue
        }
        if {$y > $band_top} {
            set via [$wire getBlockVia]
            if {$y <= $band_top + $bank_clearance && ($via eq "NULL" || [[$via getTopLayer] getName] ne $supply_layer)} {
                lappend north_stacks [list $x $wire]
            }
            continue
        }
        # Inside a bank only the vias to TopMetal1 and above belong to a strap; the Metal4 to
        # Metal5 vias feed the bank's pins.
        set inside 0
        foreach bank $banks {
            set box [$bank getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set inside 1
            }
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
            set top [[[$wire getTechVia] getTopLayer] getName]
        } else {
            set top [[$via getTopLayer] getName]
        }
        if {!$inside || $top in [list TopMetal1 $supply_layer]} {
            lappend band_vias [list $x $wire [$wire yMin] [$wire yMax]]
        }
        if {$y < $strip_top && $top ne $supply_layer} {
            lappend strip_stacks [list $x $y $wire]
        }
    }
    foreach wire $straps {
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set offset [expr {$centre - [ord::microns_to_dbu $first_centre]}]
        set index [expr {int(floor(double($offset) / $pitch + 0.5))}]
        set inset [expr {$offset - $index * $pitch}]
        if {$inset < 0 || $inset > [ord::microns_to_dbu [expr {$strap_width + $strap_spacing}]]} {
            continue
        }
        if {($index - $middle_index) % 2 != 0} {
            # A kept pair in the port band meets every other rail of its net, and the next
            # kept pair the others.
            set turn [expr {(($index - $middle_index - 1) / 2) % 2}]
            foreach entry $strip_stacks {
                lassign $entry x y via
                set rail [expr {int(round(double($y - $core_y_min) / $row_pitch)) / 2}]
                if {$x >= [$wire xMin] && $x <= [$wire xMax] && $rail % 2 != $turn} {
                    odb::dbSBox_destroy $via
                    incr thinned
                }
            }
            continue
        }
        lassign [list [$wire getTechLayer] [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] layer left right low high
        odb::dbSBox_destroy $wire
        set joined 0
        foreach point $low_vias {
            lassign $point x y
            if {$x >= $left && $x <= $right && $y >= $low} {
                set joined 1
            }
        }
        if {$low < $band_bottom && $joined} {
            odb::dbSBox_create $swire $layer $left $low $right $band_bottom STRIPE
        }
        if {$high > $band_top} {
            odb::dbSBox_create $swire $layer $left $band_top $right $high STRIPE
        }
        # A pair within two gcells of a bank's side edge gets no segment across the channel, and
        # no stacks within two gcells north of the upper bank row, because nets turn round the
        # banks' corners into the gaps between the bank columns there. Its stacks left Metal2
        # edges over capacity beside banks 2 and 3.
        set beside_bank 0
        foreach bank $banks {
            set box [$bank getBBox]
            foreach edge [list [$box xMin] [$box xMax]] {
                if {$right > $edge - $bank_clearance && $left < $edge + $bank_clearance} {
                    set beside_bank 1
                }
            }
        }
        if {!$beside_bank} {
            odb::dbSBox_create $swire $layer $left $channel_bottom $right $channel_top STRIPE
            incr segments
        } else {
            foreach entry $north_stacks {
                lassign $entry x via
                if {$x >= $left && $x <= $right} {
                    odb::dbSBox_destroy $via
                    incr cut_vias
                }
            }
        }
        incr cut_straps
        # Vias wholly within the channel stay with its segment.
        foreach entry $band_vias {
            lassign $entry x via low high
            if {$x >= $left && $x <= $right && ($beside_bank || $low < $channel_bottom || $high > $channel_top)} {
                odb::dbSBox_destroy $via
                incr cut_vias
            }
        }
    }
}
puts "straps over the slab and crossbar: $cut_straps straps cut, $segments of them kept across the slab channel, $cut_vias vias removed, $thinned stack vias thinned in the port band"

check_power_grid -net VDD
check_power_grid -net VSS

# SUPPLY TAPS
# Each rail enters at five points on its TopMetal2 straps: the ends of the southmost and the
# northmost strap, and the middle of the southmost, between partitions 1 and 2.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_layer && [$wire getDX] > [$wire getDY]} {
                lappend straps [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    lassign [lindex $straps 0] south west east
    lassign [lindex $straps end] north north_west north_east
    set inset [ord::microns_to_dbu 5.0]
    set taps [list \
        [list [expr {$west + $inset}] $south] [list $middle $south] [list [expr {$east - $inset}] $south] \
        [list [expr {$north_west + $inset}] $north] [list [expr {$north_east - $inset}] $north]]
    puts "supply taps $name on $supply_layer: [join [lmap tap $taps { format {(%.2f, %.2f)} [ord::dbu_to_microns [lindex $tap 0]] [ord::dbu_to_microns [lindex $tap 1]] }] { }]"
}

stage_save 3_pdn
