source flow/lib/kit.tcl

set corner $::env(FLAT_CORNER)
set ::MODE $::env(FLAT_MODE)
set partitions {u_compositor_0 u_compositor_1 u_compositor_2 u_compositor_3}

# LIBERTY AND NETLISTS
# Timing only, so the design is linked from Liberty without LEF. The partitions are their own
# netlists, not their timing views.
# The cells' Liberty is the kit's own, as in the flow. Sign-off reads the flow platform's older
# copy, whose input pins have one capacitance where the kit's have a range, so its early and late
# arrivals lie closer together. FLAT_CELL_LIBERTY=platform reads that copy to compare the two.
set cell_liberty [expr {[info exists ::env(FLAT_CELL_LIBERTY)] ? $::env(FLAT_CELL_LIBERTY) : "kit"}]
switch $cell_liberty {
    kit      { set cell_lib_dir $kit_ref/sg13g2_stdcell/lib }
    platform { set cell_lib_dir $kit_platform/lib }
    default  { error "flat: FLAT_CELL_LIBERTY is kit or platform, not $cell_liberty" }
}
foreach lib [list $cell_lib_dir/sg13g2_stdcell_$kit_cell_corner($corner).lib \
                 $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$kit_sram_corner($corner).lib \
                 $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$kit_sram_corner($corner).lib] {
    read_liberty $lib
}
puts "flat: cell Liberty $cell_liberty, [file normalize $cell_lib_dir]"
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design lourmarin_vr -no_black_boxes]} {
    error "flat: a cell of the netlists is in no Liberty file"
}
puts "flat: [llength [get_cells -hierarchical *]] cells linked"

# PARASITICS
# Each level's own file: the top's nets, then each partition instance from the partition's.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# CONSTRAINTS
# With the top's tree built, clocks are propagated through both levels and the port budgets
# count from the mean arrival, as at sign-off. Before it, the top's clock net is one unbuffered
# net, so clocks stay ideal at both levels.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/lourmarin_vr.sdc
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# PORT BUDGET REFERENCE
# Sign-off times the top with the partitions as blocks, so its port budgets count from the mean
# arrival at the top's own registers. Linked flat, the partitions' registers outnumber the top's
# four to one and pull the mean, and with it the SDC's reference register, into a partition,
# 25 ps early at the fast corner and 93 ps at the slow one. Every port delay is therefore set
# again from the register nearest the top's own mean, chosen as the SDC helper chooses it.
proc top_reference {clock partitions} {
    set found [::clock_arrival::sinks $clock]
    if {![dict size $found]} {
        return ""
    }
    set gaps {}
    dict for {corner pins} $found {
        set own [dict filter $pins script {pin time} {
            expr {[lindex [split [get_full_name $pin] /] 0] ni $partitions}
        }]
        if {![dict size $own]} {
            error "flat: $clock reaches no register of the top"
        }
        set mean [::clock_arrival::mean $own]
        dict for {pin time} $own {
            dict lappend gaps $pin [expr {abs($time - $mean)}]
        }
        puts [format "flat: %s mean arrival %.3f ns at %d top registers, %.3f ns with the partitions' %d" $clock \
                  $mean [dict size $own] [::clock_arrival::mean $pins] [expr {[dict size $pins] - [dict size $own]}]]
    }
    set ranked [lmap {pin gap} $gaps { list [tcl::mathfunc::max {*}$gap] [get_full_name $pin] }]
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

proc port_delays {file} {
    write_sdc $file
    set delays {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay } $line]} {
            lappend delays $line
        }
    }
    close $channel
    return $delays
}

if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set sdc_file [file rootname $::env(FLAT_REPORT)].sdc
    set before [port_delays $sdc_file]
    set expected {}
    set moved 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set reference [top_reference $name $partitions]
        foreach line $before {
            if {[string first "-clock \[get_clocks {$name}\]" $line] < 0} {
                continue
            }
            if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
                continue
            }
            if {$reference eq "" || $pin eq $reference} {
                continue
            }
            set line [string map [list "{$pin}" "{$reference}"] $line]
            # Without -add_delay the delay replaces the one of the same clock and side.
            eval [string map {" -add_delay" ""} $line]
            lappend expected $line
            incr moved
        }
        if {$reference ne ""} {
            puts "flat: $name port budgets count from $reference"
        }
    }

    # Each port must keep exactly its delays, with only the reference moved.
    set after [port_delays $sdc_file]
    set changed {}
    foreach line $after {
        if {$line ni $before} {
            lappend changed $line
        }
    }
    set changed [lsort $changed]
    if {[llength $after] != [llength $before] || $changed ne [lsort $expected]} {
        error "flat: port delays not set again as read ([llength $before] before, [llength $after] after, [llength $changed] changed, $moved moved)"
    }
    puts "flat: $moved port delays moved to the top's own reference"
}

# ANNOTATION
# A driver without parasitics counts only when a timed path runs through it, so tie cells and
# unused inputs are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
    } else {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        continue
    }
    if {[get_property $driver slack_max] ne "INF" || [get_property $driver slack_min] ne "INF"} {
        lappend missing $name
    }
}
puts "flat: [llength $missing] timed drivers without parasitics [lrange $missing 0 4]"

# REPORTS
set report $::env(FLAT_REPORT)
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 3 > $report
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 >> $report
report_tns -digits 3 >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "flat: mode $::MODE corner $corner clocks $::env(FLAT_CLOCKS) setup [format %.3f $setup] hold [format %.3f $hold]"
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
        puts "flat: worst $check path from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
}

# BOUNDARY
# Paths through a partition port, which neither level's own timing sees whole
set ports [get_pins {u_compositor_*/*}]
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -through $ports -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
        puts "flat: boundary $check slack [format %.3f [get_property $path slack]] from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
}

# WORST PATHS
# Tables for the run records, written beside the report. A failure here is printed and leaves the
# verdict to the timing, and the tables fail on the missing files instead.
source scripts/path_groups.tcl
if {[catch { write_worst_paths [file rootname $report] $corner } message]} {
    puts "flat: worst paths not written: $message"
}

# VERDICT
# A slack this large means that no path was timed.
set timed [expr {abs($setup) < 1e6 && abs($hold) < 1e6}]
if {!$timed} {
    puts "flat: no timed paths"
}
set ok [expr {$timed && $setup >= 0.0 && $hold >= 0.0 && [llength $missing] == 0}]
puts "FLAT TIMING [expr {$ok ? "PASS" : "FAIL"}] $::MODE $corner"
if {!$ok} {
    exit 1
}
