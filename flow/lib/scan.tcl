# Net of a port, made if the port has none.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net on an instance pin, made if the pin has none.
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Replaces each flop whose master is a key of swap by the master it maps to, under the same
# name and with the same connections, and ties its scan enable to the enable port. Flops whose
# names match a pattern of except keep their plain master.
proc scan_swap {swap enable {except {}}} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [port_net $enable]
    set count  0
    set kept   0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $swap $plain]} {
            continue
        }
        set name [$inst getName]
        set excluded 0
        foreach pattern $except {
            if {[string match $pattern $name]} {
                set excluded 1
                break
            }
        }
        if {$excluded} {
            incr kept
            continue
        }
        set master [$db findMaster [dict get $swap $plain]]
        set pins   {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        set status [$inst getPlacementStatus]
        set origin [$inst getOrigin]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setOrient $orient
            $scan setOrigin {*}$origin
            $scan setPlacementStatus $status
        }
        incr count
    }
    puts "scan: $count flops swapped, $kept kept plain"
    return $count
}

# Scan flops of the block, by their scan data pin.
proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# Orders flops column by column, down the first column and up the next, so that a chain starts
# and ends near the north edge.
proc scan_serpentine {flops columns} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $x $y $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set size [expr {max(1, int(ceil(double([llength $keyed]) / $columns)))}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $keyed [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set way [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $way -index 1 $slice] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# Stitches count chains from in_port[c] to out_port[c]. Flops are split west to east, each
# chain runs a serpentine over its share, and a chain never ends on a flop whose name matches
# avoid_last (the first stage of a synchronizer).
# A chain may end only on a flop with a live reset, so that the scan output is known after
# reset, and never on a synchronizer's first stage.
proc scan_good_end {inst avoid_last} {
    if {[string match $avoid_last [$inst getName]]} {
        return 0
    }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }

    # Repair may buffer a tie cell's net, so the driver is traced back through buffers and inverters.
    set net [$reset getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc scan_stitch {count in_port out_port columns avoid_last} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set share [expr {int(ceil(double([llength $keyed]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lmap entry [lrange $keyed [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] { lindex $entry 1 }]
        set members [scan_serpentine $members $columns]
        set last [expr {[llength $members] - 1}]
        if {![scan_good_end [lindex $members $last] $avoid_last]} {
            for {set index $last} {$index > 0 && ![scan_good_end [lindex $members $index] $avoid_last]} {incr index -1} {}
            set moved [lindex $members $index]
            lset members $index [lindex $members $last]
            lset members $last $moved
        }

        set previous [port_net "$in_port\[$chain\]"]
        foreach inst $members {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} {
                $scd disconnect
            }
            $scd connect $previous
            set previous [pin_net $inst Q]
        }

        # The RTL ties the scan output low until stitching.
        set bterm [$block findBTerm "$out_port\[$chain\]"]
        set tie [$bterm getNet]
        if {$tie ne "NULL"} {
            $bterm disconnect
            if {[llength [$tie getBTerms]] == 0} {
                set loads [lsearch -all -inline -not -exact [lmap iterm [$tie getITerms] { $iterm getIoType }] OUTPUT]
                if {[llength $loads] == 0} {
                    foreach iterm [$tie getITerms] {
                        odb::dbInst_destroy [$iterm getInst]
                    }
                    odb::dbNet_destroy $tie
                }
            }
        }
        $bterm connect $previous
        puts "scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    }
}

# Buffers and inverters between the enable port and the scan flops and clock gates, and the nets
# from the port among them that reach no flop or gate directly (a port diode aside).
proc scan_enable_trunk {enable} {
    set cells {}
    set nets [list [port_net $enable]]
    set candidates $nets
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                        lappend candidates [$output getNet]
                    }
                }
            }
        }
    }
    set trunk {}
    foreach net $candidates {
        set inner 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && $inst ni $cells && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                set inner 0
            }
        }
        if {$inner} {
            lappend trunk $net
        }
    }
    return [list $cells $trunk]
}

# Marks the scan-enable trunk dont_touch (fixed 1) or frees it again (fixed 0).
proc scan_enable_fixed {enable fixed} {
    lassign [scan_enable_trunk $enable] cells nets
    foreach object [concat $cells $nets] {
        $object setDoNotTouch $fixed
    }
    if {$fixed} {
        puts "scan enable: [llength $cells] buffers and [llength $nets] nets fixed"
    }
}
