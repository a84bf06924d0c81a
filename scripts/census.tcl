source flow/$::env(CENSUS_LEVEL)/setup.tcl

set corners {slow fast}
set ::clock_tree_built 1
if {$design eq "compositor"} {
    stage_open $::env(CENSUS_STAGE)
} else {
    top_open $::env(CENSUS_STAGE)
}
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
set block [ord::get_db_block]

# SYNTHESIZED CELLS
set synthesized {}
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_\w+|compositor)\s+(\S+)\s*\(} $line -> master name]} {
        dict set synthesized [string map {\\ {}} $name] 1
    }
}
close $file
if {![dict size $synthesized]} {
    error "census: no cell read from $netlist"
}

# FORWARD TRACE
# The sinks that a cell's output reaches through buffers and inverters.
proc sinks_of {inst} {
    set found {}
    set queue [list $inst]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                lappend found [list port [$bterm getName]]
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set loader [$load getInst]
                set master [[$loader getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
                    lappend queue $loader
                } else {
                    lappend found [list pin $load]
                }
            }
        }
    }
    return $found
}

# The first cell ahead of a buffer or inverter chain.
proc root_of {inst} {
    for {set depth 0} {$depth < 200} {incr depth} {
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set net [$input getNet]
        if {$net eq "NULL"} {
            return $inst
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $inst
        }
        set inst $driver
    }
    return $inst
}

proc purpose_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master]} {
        return antenna
    }
    if {[string match sg13g2_tie* $master] || [string match sg13g2_tie* [[[root_of $inst] getMaster] getName]]} {
        return "tie cells and their buffers"
    }
    set sinks [sinks_of $inst]
    set kinds {}
    foreach sink $sinks {
        lassign $sink kind object
        if {$kind eq "port"} {
            dict set kinds port 1
            continue
        }
        set pin [[$object getMTerm] getName]
        set loader [[$object getInst] getMaster]
        if {[$loader isBlock]} {
            dict set kinds block 1
        } elseif {$pin in {CLK GATE}} {
            dict set kinds clock 1
        } elseif {$pin in {RESET_B SET_B}} {
            dict set kinds reset 1
        } elseif {$pin eq "SCE"} {
            dict set kinds scan_enable 1
        } else {
            dict set kinds data 1
        }
    }
    if {[dict exists $kinds clock]} {
        return clock
    }
    if {[string match hold* $name]} {
        return [expr {[dict exists $kinds block] ? "hold at SRAM or partition inputs" : "hold between registers"}]
    }
    if {[string match input* $name] || [string match output* $name] || [dict exists $kinds port]} {
        return ports
    }
    foreach kind {reset scan_enable} {
        if {[dict size $kinds] == 1 && [dict exists $kinds $kind]} {
            return [string map {_ { }} $kind]
        }
    }
    return "setup and long wires"
}

# HOLD CORNER
# A hold cell is counted for the corner at which its endpoint has less hold slack.
proc hold_corner_of {inst} {
    set worst {}
    foreach sink [sinks_of $inst] {
        lassign $sink kind object
        if {$kind ne "pin"} {
            continue
        }
        set pin [get_pins -quiet "[[$object getInst] getName]/[[$object getMTerm] getName]"]
        if {![llength $pin]} {
            continue
        }
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
            if {$path eq ""} {
                continue
            }
            set slack [get_property $path slack]
            if {![dict exists $worst $corner] || $slack < [dict get $worst $corner]} {
                dict set worst $corner $slack
            }
        }
    }
    if {![dict exists $worst slow] || ![dict exists $worst fast]} {
        return untimed
    }
    return [expr {[dict get $worst slow] <= [dict get $worst fast] ? "slow" : "fast"}]
}

# COUNT
set counts {}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        incr fill
        continue
    }
    if {[dict exists $synthesized [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    set purpose [purpose_of $inst]
    set corner -
    if {[string match hold* $purpose]} {
        set corner [hold_corner_of $inst]
    }
    set key [list $purpose $corner]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts $key 0
    dict set counts $key [expr {[dict get $counts $key] + 1}]
    dict lappend areas $key $area
    dict incr masters "$purpose|$name"
}

set report [open $::env(CENSUS_OUT) w]
puts $report "purpose\tcorner\tcells\tarea_um2"
set total 0
set total_area 0.0
foreach key [lsort [dict keys $counts]] {
    set area [tcl::mathop::+ {*}[dict get $areas $key]]
    puts $report "[lindex $key 0]\t[lindex $key 1]\t[dict get $counts $key]\t[format %.1f $area]"
    incr total [dict get $counts $key]
    set total_area [expr {$total_area + $area}]
}
puts $report "added\t-\t$total\t[format %.1f $total_area]"
puts $report "synthesized\t-\t[dict size $synthesized]\t-"
puts $report "fill\t-\t$fill\t-"
close $report

set report [open [file rootname $::env(CENSUS_OUT)]_masters.tsv w]
foreach key [lsort [dict keys $masters]] {
    puts $report "[string map {| \t} $key]\t[dict get $masters $key]"
}
close $report
puts "census: $total added cells, [format %.1f $total_area] um2, worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
