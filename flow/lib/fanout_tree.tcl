# Builds a buffer tree on a high-fanout net from its placed sinks. Buffers already on the net
# are taken out first, then the sinks are split by location into groups of at most max_fanout,
# each group gets a buffer at its centre, and the buffers are grouped again until the driver's
# own net holds max_fanout loads or fewer. Returns the number of levels.
proc fanout_tree {root leaf_buffer upper_buffer max_fanout prefix} {
    set block [ord::get_db_block]

    # Walk back through buffers to the first real driver.
    while {1} {
        set driver {}
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set root [[$driver findITerm A] getNet]
    }

    # Sinks, through every buffer of the old tree, which then goes.
    set sinks {}
    set buffers {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks [tree_item $iterm]
            }
        }
    }
    foreach inst $buffers {
        set out [[$inst findITerm X] getNet]
        foreach pin [$inst getITerms] {
            $pin disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    set removed [llength $buffers]

    # Levels, from the sinks upwards.
    set leaf  [[ord::get_db] findMaster $leaf_buffer]
    set upper [[ord::get_db] findMaster $upper_buffer]
    set items $sinks
    set level 0
    set count 0
    while {[llength $items] > $max_fanout} {
        set master [expr {$level == 0 ? $leaf : $upper}]
        set next {}
        foreach group [tree_split $items $max_fanout] {
            set x 0.0
            set y 0.0
            foreach item $group {
                set x [expr {$x + [lindex $item 0]}]
                set y [expr {$y + [lindex $item 1]}]
            }
            set x [expr {int($x / [llength $group])}]
            set y [expr {int($y / [llength $group])}]
            set name ${prefix}_${level}_[incr count]
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_out]
            $net setSigType SIGNAL
            [$buffer findITerm X] connect $net
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set input [$buffer findITerm A]
            lappend next [list $x $y $input [$buffer getName]/A]
        }
        set items $next
        incr level
    }
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $root
    }
    puts "fanout tree [$root getName]: $removed buffers removed, [llength $sinks] sinks, $count buffers in $level levels"
    return $level
}

proc tree_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y $iterm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Splits items at the median of their longer side until each group holds at most size.
proc tree_split {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]

    # Groups come out full, so the halves are cut at a multiple of the group size.
    set groups [expr {int(ceil(double([llength $items]) / $size))}]
    set half [expr {($groups / 2) * $size}]
    return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] [tree_split [lrange $sorted $half end] $size]]
}
