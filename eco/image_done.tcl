source flow/lourmarin_vr/setup.tcl

set corners {slow fast}
set ::clock_tree_built 1
top_open 7_eco
read_modes
set block [ord::get_db_block]
set db [ord::get_db]

# ECO_PRIORITY=clear builds the faulty variant in which a clear wins over the set, for the
# equivalence check that must refuse it. It stops after writing its netlist.
set priority [expr {[info exists ::env(ECO_PRIORITY)] ? $::env(ECO_PRIORITY) : "set"}]
set layout   [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : "final"}]

# QUERIES
# Names are matched without the escapes that the DEF reader keeps before brackets.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_one {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "image done eco: [llength $found] instances match $pattern, not one"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "image done eco: [plain [$inst getName]]/$pin has no net"
    }
    return [$iterm getNet]
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Registers and ports at the start of a net's combinational cone. Scan inputs are left out,
# since the change is judged with scan_en low.
proc sources {net} {
    if {[info exists ::cone([$net getId])]} {
        return $::cone([$net getId])
    }
    set result {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend result [$bterm getName]
        }
    }
    set iterm [driver $net]
    if {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            lappend result [regsub {\$.*$} [plain [$inst getName]] {}]
        } else {
            foreach input [input_nets $inst] {
                if {[$input getName] ne "scan_en"} {
                    lappend result {*}[sources $input]
                }
            }
        }
    }
    set ::cone([$net getId]) [lsort -unique $result]
    return $::cone([$net getId])
}

proc all_match {items pattern} {
    if {![llength $items]} {
        return 0
    }
    foreach item $items {
        if {![string match $pattern $item]} {
            return 0
        }
    }
    return 1
}

proc show_net {label net} {
    puts "image done eco: $label is [plain [$net getName]], from [join [sources $net] { }]"
}

# LAST BEAT
# The drain's image_sent register samples the accepted last beat.
set sent_flop [find_one {u_pixel_drain.image_sent$*}]
set last_beat [pin_net $sent_flop D]
set expected {pix_tready u_pixel_drain.output_final u_pixel_drain.pix_tvalid}
if {[sources $last_beat] ne $expected} {
    error "image done eco: the last-beat net [plain [$last_beat getName]] comes from [sources $last_beat], not $expected"
}
show_net "last beat" $last_beat

# STATUS WRITE DECODE
# The gate that clears the framing error takes the write strobe, the STATUS address decode
# and write data bit 0 on inputs of their own.
set framing_flop [find_one {u_reg_file.framing_error_seen$*}]
set write_strobe {}
set status_select {}
set pending [list [[driver [pin_net $framing_flop D]] getInst]]
set seen {}
while {[llength $pending] && ($write_strobe eq "" || $status_select eq "")} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$inst getName]]} {
        continue
    }
    dict set seen [$inst getName] 1
    set nets [input_nets $inst]
    set address {}
    set write {}
    set data {}
    foreach net $nets {
        set from [sources $net]
        if {[llength $from] == 8 && [all_match $from u_reg_port.xfer_addr*]} {
            lappend address $net
        } elseif {"u_reg_port.xfer_we" in $from && ![string match *xfer_addr* $from] && ![string match *xfer_wdata* $from]} {
            lappend write $net
        } elseif {[llength $from] == 1 && [lindex $from 0] eq {u_reg_port.xfer_wdata[0]}} {
            lappend data $net
        }
    }
    if {[llength $address] == 1 && [llength $write] == 1 && [llength $data] == 1} {
        set status_select [lindex $address 0]
        set write_strobe [lindex $write 0]
        break
    }
    foreach net $nets {
        set iterm [driver $net]
        if {$iterm ne "NULL" && ![sequential [$iterm getInst]]} {
            lappend pending [$iterm getInst]
        }
    }
}
if {$write_strobe eq ""} {
    error "image done eco: no gate in the framing error's clear takes the write strobe, the address decode and data bit 0"
}
show_net "write strobe" $write_strobe
show_net "STATUS address decode" $status_select

# WRITE DATA BIT 4
set data_flop [find_one {u_reg_port.xfer_wdata\[4\]$*}]
set data_bit [pin_net $data_flop Q]
show_net "write data bit 4" $data_bit

# READ DATA BIT 4
# The read register holds its value between accesses, so its input gate takes the read data on
# one pin and the register's own output on another. The read data is the input whose cone holds
# the register file and not the read register.
set read_flop [find_one {u_reg_file.xfer_rdata\[4\]$*}]
set read_pin {}
set pending [list [[driver [pin_net $read_flop D]] getInst]]
while {[llength $pending] && $read_pin eq ""} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set from [sources [$iterm getNet]]
        set holds [expr {{u_reg_file.xfer_rdata[4]} in $from}]
        set registers [expr {[lsearch -glob $from {u_reg_file.pending_*\[4\]}] >= 0}]
        if {$registers && !$holds} {
            set read_pin $iterm
            break
        }
        if {$registers && $holds && ![sequential [[driver [$iterm getNet]] getInst]]} {
            lappend pending [[driver [$iterm getNet]] getInst]
        }
    }
}
if {$read_pin eq ""} {
    error "image done eco: no input before the read register takes the read data of bit 4 alone"
}
set read_data [$read_pin getNet]
if {[lsearch -glob [sources $read_data] u_reg_port.xfer_addr*] < 0} {
    error "image done eco: the read data [plain [$read_data getName]] has no address decode in its cone"
}
puts "image done eco: read data of bit 4 is [plain [$read_data getName]] at [plain [[$read_pin getInst] getName]]/[[$read_pin getMTerm] getName]"

# CLOCK AND RESET
# The new register shares the clock leaf and the reset net of the drain's image_sent register.
set clock_leaf  [pin_net $sent_flop CLK]
set core_reset  [pin_net $sent_flop RESET_B]
set leaf_buffer [[driver $clock_leaf] getInst]
puts "image done eco: clock leaf [plain [$clock_leaf getName]] from [plain [$leaf_buffer getName]] ([[$leaf_buffer getMaster] getName]), [expr {[llength [$clock_leaf getITerms]] - 1}] sinks"
show_net "core reset" $core_reset
if {[$clock_leaf getSigType] ne "CLOCK"} {
    error "image done eco: [plain [$clock_leaf getName]] is not a clock net"
}

# SPARE CLUSTERS
# A spare is free while every input stays on a tie cell. Each cell of the change is taken from
# the nearest cluster with a free cell of its kind, measured from the point it serves.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [driver [$iterm getNet]]
            if {$source eq "NULL" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
                set tied 0
            }
        }
    }
    if {$tied} {
        dict lappend free $master $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {master point} {
    set best {}
    set best_distance {}
    foreach inst [dict get $::free $master] {
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "image done eco: no free $master left"
    }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    lappend ::taken $best
    return $best
}

# CONNECTIONS
# Wires of every net that gains or loses a pin are removed and routed again.
set taken {}
set touched {}
set new_nets {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::new_nets $net
    lappend ::touched $net
    return $net
}

# The combinational spares and the ties are dont_touch, which is lifted for the change alone.
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    set guarded [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_guarded [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_guarded
    }
    set net_guarded [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_guarded
    $inst setDoNotTouch $guarded
    lappend ::touched $net
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

set beat_point  [centre [[driver $last_beat] getInst]]
set clear_point [centre [[driver $status_select] getInst]]
# The multiplexer serves the read data, the address decode and the read register's gate alike.
set read_point {0 0}
foreach inst [list [[driver $read_data] getInst] [[driver $status_select] getInst] [$read_pin getInst]] {
    lassign [centre $inst] x y
    set read_point [list [expr {[lindex $read_point 0] + $x / 3}] [expr {[lindex $read_point 1] + $y / 3}]]
}

set register [take_spare sg13g2_dfrbp_1 $beat_point]
set beat_point [centre $register]
set done     [new_net image_done]
set done_n   [new_net image_done_n]
set next     [new_net image_done_next]
hook $register CLK     $clock_leaf
hook $register RESET_B $core_reset
hook $register D       $next
hook $register Q       $done
hook $register Q_N     $done_n

# The clear is the write strobe, the STATUS decode and data bit 4 together.
set strobe_n [new_net image_done_strobe_n]
set data_n   [new_net image_done_data_n]
set clear    [new_net image_done_clear]
set gate [take_spare sg13g2_nand2_2 $clear_point]
set clear_point [centre $gate]
hook $gate A $write_strobe
hook $gate B $status_select
hook $gate Y $strobe_n
set gate [take_spare sg13g2_inv_2 $clear_point]
hook $gate A $data_bit
hook $gate Y $data_n
set gate [take_spare sg13g2_nor2_2 $clear_point]
hook $gate A $strobe_n
hook $gate B $data_n
hook $gate Y $clear

if {$priority eq "set"} {
    # next = last_beat | (done & !clear)
    set keep      [new_net image_done_keep]
    set keep_n    [new_net image_done_keep_n]
    set beat_n    [new_net image_done_beat_n]
    set gate [take_spare sg13g2_nor2_2 $beat_point]
    hook $gate A $done_n
    hook $gate B $clear
    hook $gate Y $keep
    set gate [take_spare sg13g2_inv_2 $beat_point]
    hook $gate A $keep
    hook $gate Y $keep_n
    set gate [take_spare sg13g2_inv_2 $beat_point]
    hook $gate A $last_beat
    hook $gate Y $beat_n
    set gate [take_spare sg13g2_nand2_2 $beat_point]
    hook $gate A $beat_n
    hook $gate B $keep_n
    hook $gate Y $next
} else {
    # next = !clear & (last_beat | done)
    set hold_n [new_net image_done_hold_n]
    set gate [take_spare sg13g2_nor2_2 $beat_point]
    hook $gate A $last_beat
    hook $gate B $done
    hook $gate Y $hold_n
    set gate [take_spare sg13g2_nor2_2 $beat_point]
    hook $gate A $clear
    hook $gate B $hold_n
    hook $gate Y $next
}

# Bit 4 of STATUS read 0 before the change, so the multiplexer passes the new bit on STATUS's
# address and the read data elsewhere.
set status_read [new_net image_done_read]
set gate [take_spare sg13g2_mux2_1 $read_point]
hook $gate A0 $read_data
hook $gate A1 $done
hook $gate S  $status_select
hook $gate X  $status_read
set read_inst [$read_pin getInst]
set read_mterm [[$read_pin getMTerm] getName]
hook $read_inst $read_mterm $status_read

foreach inst $taken {
    lassign [centre $inst] x y
    puts "image done eco: took [$inst getName] ([[$inst getMaster] getName]) at [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] um"
}

if {$priority ne "set"} {
    write_verilog $build/$layout.v
    puts "image done eco: the $priority-first variant's netlist is $build/$layout.v; it is not routed"
    exit
}

# ROUTING
set routed {}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed $net
}
global_route -end_incremental
file mkdir $build/reports
detailed_route -output_drc $build/reports/8_image_done_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/8_image_done_antenna.rpt]
puts "image done eco: $antennas antenna violations after routing"
detailed_route -check_only -output_drc $build/reports/final_drc.rpt

# SUMMARY
# Cells are compared with the start database by name, kind, place and orientation.
set changes {added 0 removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict incr changes added
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        dict incr changes resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr changes moved
    }
}
dict set changes removed [expr {[dict size $before] - [llength [$block getInsts]] + [dict get $changes added]}]

set file [open $build/image_done.txt w]
foreach inst $taken {
    lassign [centre $inst] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK RESET}} {
            lappend pins "[[$iterm getMTerm] getName]=[plain [[$iterm getNet] getName]]"
        }
    }
    puts $file "spare [$inst getName] [[$inst getMaster] getName] [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] [join $pins { }]"
}
foreach net $routed {
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    puts $file "routed [plain [$net getName]] $loads"
}
close $file
puts "image done eco: [llength $taken] spares taken, [llength $new_nets] nets added, [llength $routed] nets routed again, cells added [dict get $changes added], removed [dict get $changes removed], resized [dict get $changes resized], moved [dict get $changes moved]"
if {[dict get $changes added] || [dict get $changes removed] || [dict get $changes resized] || [dict get $changes moved]} {
    error "image done eco: cells changed, which a metal-only change must not do"
}
if {$antennas} {
    error "image done eco: $antennas antenna violations left, and a metal-only change has no diodes"
}

stage_save $layout
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
stage_report $layout

# TIMING OF THE NEW REGISTER
# Its setup and hold, the read path through the multiplexer, and the clock leaf that it shares.
set report $build/reports/8_image_done_timing.rpt
set register_name [$register getName]
report_checks -path_delay max -to [get_pins $register_name/D] -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -to [get_pins $register_name/D] -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -through [get_nets image_done] -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -through [get_nets image_done] -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -through [get_nets image_done_read] -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -to [get_pins [plain [$sent_flop getName]]/D] -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -to [get_pins [plain [$sent_flop getName]]/D] -format full_clock_expanded -digits 3 >> $report
report_net -digits 3 [plain [$clock_leaf getName]] >> $report
foreach net [list $last_beat $write_strobe $status_select $data_bit $read_data $clock_leaf $core_reset] {
    report_net -digits 3 [plain [$net getName]] >> $report
}
puts "image done eco: [plain $register_name] setup slack [get_property [get_pins $register_name/D] slack_max] ns, hold slack [get_property [get_pins $register_name/D] slack_min] ns"
