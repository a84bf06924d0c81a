# Instances of a master, sorted by name.
proc insts_of_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

# Snaps a length in microns up to the next multiple of step.
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Ports matching the patterns, in the order of the patterns and by bit within each.
proc ports_in_order {patterns} {
    set ordered {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $ordered} {
                lappend names $name
            }
        }
        lappend ordered {*}[lsort -dictionary $names]
    }
    return $ordered
}

# Spreads ports along the north edge from west to east, between the given x positions, on
# the layer's track pitch.
proc north_pins {ports layer x_first x_last pitch} {
    set die  [[ord::get_db_block] getDieArea]
    set top  [ord::dbu_to_microns [$die yMax]]
    set step [expr {[llength $ports] > 1 ? ($x_last - $x_first) / ([llength $ports] - 1) : 0}]
    set index 0
    foreach port $ports {
        set x [expr {round(($x_first + $index * $step) / $pitch) * $pitch}]
        place_pin -pin_name $port -layer $layer -location [list $x $top] -force_to_die_boundary
        incr index
    }
}

# Places the register that each matching macro pin drives straight into beside that pin, in
# the given number of rows from y_first (row_step microns apart, negative to go south), and
# marks it FIRM so that placement keeps it there.
proc registers_at_pins {macro pin_pattern y_first row_step rows} {
    set block [ord::get_db_block]
    set site  [ord::microns_to_dbu 0.48]
    set core  [$block getCoreArea]
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                set box [$iterm getBBox]
                lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$load getInst]]
            }
        }
    }
    set index 0
    foreach entry [lsort -integer -index 0 $found] {
        lassign $entry pin_x inst
        set width [[$inst getMaster] getWidth]
        set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
        set x [expr {max([$core xMin], $x)}]
        set y [ord::microns_to_dbu [expr {$y_first + ($index % $rows) * $row_step}]]
        set orient R0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
                set orient [$row getOrient]
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    puts "[$macro getName]: $index registers beside $pin_pattern"
    return $index
}
