foreach lef $::env(HANDOFF_LEF) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# Only what read_sdc prints between the two marks counts.
puts "SDC READ BACK START"
read_sdc $::env(HANDOFF_SDC)
puts "SDC READ BACK END"

puts "clocks: [lmap clock [all_clocks] { get_name $clock }]"
report_checks -path_delay max -digits 3 -format end
report_checks -path_delay min -digits 3 -format end
