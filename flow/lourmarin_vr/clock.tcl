source flow/lourmarin_vr/setup.tcl

# Hold is repaired at the slow and the fast corner at once.
set corners {slow fast}
top_open 3_place
set_dont_use $kit_dont_use

# CLOCK TREE
# The partitions' clock pins are sinks whose registers lie the insertion delay of the partition's
# timing view behind the pin, so the tree drives each pin early by that much. The slab read
# registers, the crossbar and the partition port registers are then balanced on the partitions'
# own registers. The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold eight
# sinks at most. PNR_CTS_OPTIONS carries the router's own settings from the tools' make include.
set tool_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 50 {*}$tool_options
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints are read again. The
# shift mode is loaded too, because only there do the scan paths and the paths between the
# former domains have a hold check.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
puts "clock: partition insertion delay [format %.3f [partition_insertion_delay]] ns from its view"
report_clock_latency -include_internal_latency -digits 3

# TIMING REPAIR
# Every SRAM input needs hold delay at the slow corner, and the margin covers what extraction
# adds there. Repairs work in one mode at a time, so hold is repaired in the shift mode first.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup
set_mode shift
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_mode func
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_save 4_cts
stage_report 4_cts
report_clock_skew >> $build/reports/4_cts.rpt
report_clock_latency -include_internal_latency -digits 3 >> $build/reports/4_cts.rpt
