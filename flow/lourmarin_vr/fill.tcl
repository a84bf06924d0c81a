source flow/lourmarin_vr/setup.tcl

set corners {slow fast}
set ::clock_tree_built 1
top_open 5_route
read_modes

# FILL
# The decaps went in before detailed routing. Plain fill takes the gaps left, because decap
# cells placed on routed wires break M1.b.
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/6_fill_drc.rpt

stage_save 6_fill
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
stage_report 6_fill
