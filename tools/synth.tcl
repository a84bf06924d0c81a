# INPUTS
set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_FILES)
set sdc      $::env(SYNTH_SDC)
set netlist  $::env(SYNTH_NETLIST)
set stages   $::env(SYNTH_STAGES)
set reports  $::env(SYNTH_REPORTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# LIBRARIES
# The cell library comes first, since it sets the time unit, and the SRAMs last.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# CELL CHOICE
# Flip-flops are limited to those with a scan twin of the same drive, so that the swap after the
# floorplan is one to one. Scan flops themselves come only from that swap. Latches, three-state
# drivers and the clock gate without a test enable have no place in a scanned block. The strong
# reset flop and decap cells are barred as in the kit's flow, decaps because they break M1.b.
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
# Registers keep their RTL names and values, since the equivalence and rtl checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $name=$value
}
# Bits of unpacked arrays are named by first index and bit, as the sign-off's RTL reader names
# them. With the default names by element, its register pairing missed 1,131 pipeline bits.
read_rtl -top $top -arrays bits {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 20 -group_path_count 20

write_netlist -flat $netlist
write_cell_counts -netlist $netlist -top $top $reports/cell_counts.txt
