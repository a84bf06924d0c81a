source flow/compositor/setup.tcl

# Hold is repaired at the slow and the fast corner at once.
set corners {slow fast}
stage_open 3_place
set_dont_use $kit_dont_use

# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold eight sinks at most.
# PNR_CTS_OPTIONS carries the router's own settings for the tree from the tools' make include.
set tool_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 {*}$tool_options
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# TIMING REPAIR
# Every SRAM input needs hold delay at the slow corner; the margin covers what extraction adds.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_save 4_cts
stage_report 4_cts
report_clock_skew >> $build/reports/4_cts.rpt
