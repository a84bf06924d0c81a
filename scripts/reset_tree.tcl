source flow/$::env(RESET_LEVEL)/setup.tcl

# LAYOUT
# A routed DEF of the level, with the partition's views at the top, timed at the slow corner
# with the kit's extraction rules.
set ::clock_tree_built 1
kit_read $macros $corners
if {$design eq "lourmarin_vr"} {
    read_lef $::env(RESET_PARTITION_VIEWS)/$partition.lef
    read_liberty $::env(RESET_PARTITION_VIEWS)/${partition}_slow.lib
}
read_def $::env(RESET_DEF)
read_sdc $sdc
kit_wires
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
set block [ord::get_db_block]

# TREE
# From the net at the root pin back through buffers to its driver, then forward through every
# buffer and inverter.
lassign $::env(RESET_ROOT) inst_name pin_name
if {$inst_name eq "port"} {
    set net [[$block findBTerm $pin_name] getNet]
} else {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
}
while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
        break
    }
    set net [[$driver findITerm A] getNet]
}

set level [dict create [$net getName] 0]
set queue [list $net]
set buffers 0
set depth 0
set length 0
set sinks {}
set sink_level [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [expr {$length + [$wire getLength]}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            set next [[lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
            if {$next ne "NULL" && ![dict exists $level [$next getName]]} {
                dict set level [$next getName] [expr {[dict get $level [$net getName]] + 1}]
                set depth [expr {max($depth, [dict get $level [$next getName]])}]
                incr buffers
                lappend queue $next
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            dict set sink_level [lindex $sinks end] [dict get $level [$net getName]]
        }
    }
}

# SLACK
set recovery [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst {}
foreach sink $sinks {
    set pins [get_pins -quiet $sink]
    if {![llength $pins]} {
        continue
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < [lindex $worst 0])} {
        set worst [list [get_property $path slack] $sink]
    }
}
if {$worst eq ""} {
    error "reset tree: no timed sink"
}

# PARTITION RESET PINS
foreach sink [lsort [lsearch -all -inline $sinks {u_compositor_*/rst_n}]] {
    set path [lindex [find_timing_paths -to [get_pins $sink] -path_delay max] 0]
    if {$path eq ""} {
        error "reset tree: $sink is not timed"
    }
    puts [format "reset tree: %s at level %d, slack %.3f ns" $sink [dict get $sink_level $sink] [get_property $path slack]]
}
puts [format "reset tree: %d sinks, %d buffers and inverters, depth %d, %.0f um of wire, worst slack at a sink %.3f ns (%s), worst slack of the level %.3f ns" \
    [llength $sinks] $buffers $depth [ord::dbu_to_microns $length] [lindex $worst 0] [lindex $worst 1] $recovery]
