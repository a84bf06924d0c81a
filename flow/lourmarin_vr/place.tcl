source flow/lourmarin_vr/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/fanout_tree.tcl
source flow/lib/spare_cells.tcl

top_open 3_repair
set_dont_use $kit_dont_use

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
# Chain c runs from scan_in[c] through a segment of the top's own flops into chain c%2 of
# partition c/2, and from that chain's end to scan_out[c]. The flops are split into eight
# equal groups from west to east, in the order of the partitions' chains, and a segment runs
# down and up its group in an odd number of columns, so that it ends at the group's south end,
# towards the partitions.
set block [ord::get_db_block]
set keyed {}
foreach inst [scan_flops] {
    if {![string match $scan_outside [$inst getName]]} {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
}
set keyed [lsort -integer -index 0 $keyed]
set share [expr {int(ceil(double([llength $keyed]) / $scan_chains))}]
set partitions [insts_of_master $partition]

# In the functional mode the scan inputs are budgeted against the core clock, so each chain
# starts on a core register.
set core_registers [dict create]
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
    dict set core_registers [string map {\\ {}} [get_full_name $cell]] 1
}

# Removes a net that nothing reads, with its buffer or tie driver, and so on back through the
# buffer's input.
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isOutputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master])} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_unloaded $input
    }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lmap entry [lrange $keyed [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] { lindex $entry 1 }]
    set members [scan_serpentine $members $scan_columns]
    for {set index 0} {$index < [llength $members]} {incr index} {
        set name [[lindex $members $index] getName]
        if {[dict exists $core_registers [string map {\\ {}} $name]] && ![string match $scan_start_excluded $name]} {
            break
        }
    }
    if {$index == [llength $members]} {
        error "scan: chain $chain has no core register to start on"
    }
    set members [linsert [lreplace $members $index $index] 0 [lindex $members $index]]

    # The segment's last flop drives a partition's scan input, so it is never a synchronizer's
    # first stage.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0 && [string match $scan_sync_first [[lindex $members $index] getName]]} {incr index -1} {}
    set moved [lindex $members $index]
    lset members $index [lindex $members $last]
    lset members $last $moved

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $previous
        set previous [pin_net $inst Q]
    }

    set target [lindex $partitions [expr {$chain / 2}]]
    set scan_in [$target findITerm "scan_in\[[expr {$chain % 2}]\]"]
    $scan_in disconnect
    $scan_in connect $previous

    # The RTL drives the scan outputs low until stitching; that driver goes.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie [$bterm getNet]
    if {$tie ne "NULL"} {
        $bterm disconnect
        drop_unloaded $tie
    }
    $bterm connect [pin_net $target "scan_out\[[expr {$chain % 2}]\]"]
    puts "scan: chain $chain has [llength $members] top flops, from [[lindex $members 0] getName] to [[lindex $members end] getName], then [$target getName]"
}
stage_save 3_1_global

# SPARE CELLS
# Clusters go in after stitching, so that no chain takes their flops, and before the trees and
# repairs, which then place round them. They stand north of the upper bank row and in the
# crossbar strip between the port band and the lower bank row less 100 um. A cluster 50 um
# south of lower bank 2 crowded the crossbar's multiplexers at the bank's corner, where the
# global route after the repair then left one Metal2 edge over capacity.
set core [$block getCoreArea]
set bank_boxes [lmap inst [insts_of_master RM_IHPSG13_1P_256x64_c2_bm_bist] { $inst getBBox }]
set partition_top [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMax }]]]
set bank_bottom   [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $bank_boxes { $box yMin }]]]
set bank_top      [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $bank_boxes { $box yMax }]]]
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set spare_regions [list \
    [list $core_left [expr {$bank_top + $macro_halo}] $core_right [ord::dbu_to_microns [$core yMax]]] \
    [list $core_left [expr {$partition_top + $port_band}] $core_right [expr {$bank_bottom - 100.0}]]]
spare_cells $spare_fraction $spare_pitch $spare_regions

# RESET TREE
# The core reset reaches every register in one cycle. It gets a balanced tree of its own,
# because timing repair on the bare net strung dozens of buffers in series across the die.
set reset_root [[[$block findInst u_compositor_0] findITerm rst_n] getNet]
fanout_tree $reset_root $reset_tree_leaf $reset_tree_upper 8 reset_tree

# The synchronizer and the cells from its last stage to the tree go to the tree's root, the
# middle of the top level's buffers, so that the wire between them is not repeated across the die.
set root [[[$block findInst u_compositor_0] findITerm rst_n] getNet]
while {1} {
    set driver [lindex [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
    }
    set root [[$driver findITerm A] getNet]
}
set x 0
set y 0
set count 0
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] left bottom
        incr x $left
        incr y $bottom
        incr count
    }
}
set root_x [expr {$x / $count}]
set root_y [expr {$y / $count}]

set moved [lmap inst [$block getInsts] { expr {[string match $reset_sync_cells [$inst getName]] ? $inst : [continue]} }]
set stage [lindex [lsort -dictionary [lmap inst $moved { $inst getName }]] end]
set net [pin_net [$block findInst $stage] Q]
set path {}
while {$net ne $root} {
    set next {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst findITerm SCD] eq "NULL" && ![[$inst getMaster] isBlock]} {
            set next $inst
        }
    }
    if {$next eq "" || [llength $path] > 4} {
        error "reset root: no path of gates from $stage to the tree's root"
    }
    lappend path $next
    set net [pin_net $next [expr {[$next findITerm X] ne "NULL" ? "X" : "Y"}]]
}
foreach inst [concat $moved $path] {
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
}
puts "reset root: [join [lmap inst [concat $moved $path] { $inst getName }] {, }] at ([ord::dbu_to_microns $root_x], [ord::dbu_to_microns $root_y])"

# PORT BUFFERS
# Every port that switches meets a buffer. Those under case analysis in the functional mode
# (test_mode, scan_en) get theirs from the repair below.
buffer_ports

# Each port's buffer stays the only cell on the port's net. Timing repair after the tree
# otherwise removed some of them and wired the ports straight to logic.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr held
    }
}
puts "port buffers: $held port nets held"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design -case_ports -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_save 3_place
stage_report 3_place
