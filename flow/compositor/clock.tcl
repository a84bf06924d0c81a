source flow/compositor/setup.tcl
source flow/lib/scan.tcl

# Hold is repaired at the slow and the fast corner at once.
set corners {slow fast}
stage_open 3_place
set_dont_use $kit_dont_use

# PORT BUFFERS
buffer_ports
detailed_placement

# CLOCK TREE
# The clk port on the north edge drives one strong root buffer, and the trunk is buffered
# with the stronger cells. No distance between trunk buffers is set, because a 160 um bound
# made the tree 22 levels deep, with 2.6 ns of latency. The Liberty fanout limit of 8 binds
# the tree too, so leaf clusters hold eight sinks at most. A cluster may span 80 um, since at
# 50 um most leaves drove only five or six registers.
# The three clock gates stay single, and their branches are balanced against the free registers.
# PNR_CTS_OPTIONS carries the router's own settings for the tree from the tools' make include.
set tool_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 80 \
    {*}$tool_options
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# TIMING REPAIR
# Hold repair is kept off the scan-enable trunk. It padded the short branches of scan_en as high
# in the net as it could, where a pad delays thousands of ends: in release 2.0 it sized the port
# buffer down from sg13g2_buf_16 to _1 and cost every scan enable 0.3 ns of setup. It now pads
# only the last nets before the flops.
repair_design
repair_timing -setup
scan_enable_fixed $scan_enable 1
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
scan_enable_fixed $scan_enable 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_save 4_cts
stage_report 4_cts
report_clock_skew >> $build/reports/4_cts.rpt
