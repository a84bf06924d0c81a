# Opens the database that an earlier stage saved, with its constraints and wire values. The
# block's setup.tcl names the build folder, constraints, macros, corners and layers.
proc stage_open {name} {
    global build macros corners sdc route_layers
    kit_read $macros $corners
    read_db $build/$name.odb
    read_sdc $sdc
    kit_wires
    set_routing_layers -signal $route_layers -clock $route_layers
}

# Saves the database, and a DEF and netlist for tools that can't read it.
proc stage_save {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

# Timing, size and checks of the stage's layout, at every loaded corner.
proc stage_report {name} {
    global build
    set report $build/reports/$name.rpt
    file mkdir [file dirname $report]
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts "$name: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    report_design_area
}

# Stops the flow where the global route left gcell edges over the adjusted capacity. The router
# goes on past them while they have free tracks, and writes its congestion report only when some
# are left, so the caller removes an old report before each route.
proc stop_on_overflow {report stage} {
    if {[file exists $report] && [file size $report] > 0} {
        set file [open $report]
        set edges [regexp -all {violation type:} [read $file]]
        close $file
        error "$stage: $edges gcell edges over the adjusted capacity (see $report); detailed routing not started"
    }
    puts "$stage: no gcell edge over the adjusted capacity"
}
