set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_FILES)
set sdc        $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set stages     $::env(SYNTH_STAGES)
set reports    $::env(SYNTH_REPORTS)
set partitions $::env(SYNTH_PARTITIONS)
set views      $::env(SYNTH_PARTITION_VIEWS)
set macros     {}
foreach macro $::env(SYNTH_MACROS) {
    if {$macro ni $partitions} {
        lappend macros $macro
    }
}
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# LIBRARIES
# The cell library comes first, since it sets the time unit, then the partitions' views and the
# SRAMs last.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach partition $partitions {
    read_lef $views/$partition.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach partition $partitions {
    read_liberty $views/${partition}_slow.lib
}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# CELL CHOICE
# The same choice as the partition's: flip-flops with a scan twin of the same drive, no latches,
# three-state drivers or ungated clock gates, no decap cells.
set_dont_use {
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_*
    sg13g2_sdfrbpq_*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_*
    sg13g2_dlygate4sd*
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Each partition stays a black box, timed by its Liberty view.
set boxes {}
foreach partition $partitions {
    lappend boxes -blackbox $partition
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 20 -group_path_count 20

write_netlist -flat $netlist
write_cell_counts -netlist $netlist -top $top -macro_lib $views/[lindex $partitions 0]_slow.lib $reports/cell_counts.txt
