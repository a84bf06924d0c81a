source flow/lib/kit.tcl

set partitions {u_compositor_0 u_compositor_1 u_compositor_2 u_compositor_3}

# LIBERTY AND NETLISTS
# Sign-off takes power at the typical corner. The partitions are their own netlists, so that
# their cells get the run's activity, not the typical power of their timing views.
foreach lib [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$kit_cell_corner(typ).lib \
                 $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$kit_sram_corner(typ).lib \
                 $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$kit_sram_corner(typ).lib] {
    read_liberty $lib
}
read_verilog $::env(POWER_PARTITION_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
if {![link_design lourmarin_vr -no_black_boxes]} {
    error "power: a cell of the netlists is in no Liberty file"
}

# PARASITICS
read_spef $::env(POWER_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(POWER_PARTITION_SPEF)
}

# CONSTRAINTS
set ::MODE func
set ::clock_tree_built 1
read_sdc constraints/lourmarin_vr.sdc
set_propagated_clock [all_clocks]

# RUNS
# Every run annotates the same pins, so each file replaces the one before.
set table [open $::env(POWER_TABLE) w]
puts $table "run\ttotal_mw\tinternal_mw\tswitching_mw\tleakage_mw\tannotated_pins"
foreach run $::env(POWER_RUNS) {
    set name [lindex [split $run ,] 0]
    set saif [lindex [split $run ,] 1]
    with_output_to_variable annotation { read_saif -scope lourmarin_vr_tb/dut $saif }
    set pins 0
    regexp {([0-9]+) pin} $annotation -> pins
    report_power -digits 4 > $::env(POWER_REPORTS)/$name.rpt
    lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
    puts $table [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $name [expr {$total * 1e3}] [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $pins]
    puts "power: $name [format %.3f [expr {$total * 1e3}]] mW, $pins pins from the trace"
}
close $table
