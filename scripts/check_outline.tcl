source flow/lib/kit.tcl

# TARGETS
set target_utilization 0.53
set utilization_margin 0.05
set target_aspect      1.5
set aspect_margin      0.01
set max_channel        40.0

set level $::env(OUTLINE_LEVEL)
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit_platform/lef/$macro.lef
}
if {$level eq "lourmarin_vr"} {
    read_lef $::env(OUTLINE_PARTITION_LEF)
}
read_def $::env(OUTLINE_DEF)

set block [ord::get_db_block]
set misses 0
proc result {name ok text} {
    global misses level
    puts "[expr {$ok ? "PASS" : "FAIL"}] $level $name: $text"
    if {!$ok} {
        incr misses
    }
}
proc um {value} {
    ord::dbu_to_microns $value
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

if {$level eq "compositor"} {

    # UTILIZATION
    # Standard cells and macros over the core, fill and decap cells left out, since the decaps
    # take row gaps that fill would otherwise take. Spare cells and their ties are counted apart,
    # because they are kept for later ECOs and carry no logic.
    set cells 0.0
    set macros 0.0
    set spares 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[string match spare_* [$inst getName]]} {
            set spares [expr {$spares + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set utilization [expr {($cells + $macros) / ($core_width * $core_height)}]
    result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
        "[format %.1f [expr {100 * $utilization}]]% ([format %.0f $cells] um2 of cells, [format %.0f $macros] um2 of macros, core [format %.0f [expr {$core_width * $core_height}]] um2), target [expr {100 * $target_utilization}]% +/- [expr {100 * $utilization_margin}]; spare cells apart, [format %.0f $spares] um2 ([format %.2f [expr {100 * $spares / ($core_width * $core_height)}]]%)"

    # ASPECT RATIO
    set aspect [expr {$core_height / $core_width}]
    result aspect [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
        "core [format %.2f $core_width] x [format %.2f $core_height] um, height/width [format %.3f $aspect], outline [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"

} else {

    # CHANNELS
    # The partitions stand in one row, and each channel is the gap between neighbours.
    set placed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "compositor"} {
            set box [$inst getBBox]
            lappend placed [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
        }
    }
    result partitions [expr {[llength $placed] == 4}] "[llength $placed] partition instances"
    set placed [lsort -integer -index 0 $placed]
    set rows [lsort -unique [lmap entry $placed { lindex $entry 2 }]]
    result one_row [expr {[llength $rows] == 1}] "partition south edges at y [lmap y $rows { um $y }] um"
    for {set index 1} {$index < [llength $placed]} {incr index} {
        lassign [lindex $placed [expr {$index - 1}]] west_min west_max west_y west_name
        lassign [lindex $placed $index] east_min east_max east_y east_name
        set channel [um [expr {$east_min - $west_max}]]
        result channel_$index [expr {$channel > 0.0 && $channel <= $max_channel}] \
            "[format %.2f $channel] um between $west_name and $east_name, at most $max_channel"
    }
    puts "INFO lourmarin_vr outline: core [format %.2f $core_width] x [format %.2f $core_height] um, width/height [format %.3f [expr {$core_width / $core_height}]]"
}

puts [expr {$misses ? "OUTLINE FAIL $level ($misses)" : "OUTLINE PASS $level"}]
if {$misses} {
    exit 1
}
