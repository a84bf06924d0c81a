# Setup and SRAM-input hold at the slow corner, hold at the fast one. PREFIX.paths.tsv gets the
# exact slacks and PREFIX.GROUP.json the paths themselves.
proc write_worst_paths {prefix role} {
    set count 3
    set srams [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set sram_inputs [get_pins -quiet -of_objects $srams -filter "direction == input"]
    if {$role eq "slow"} {
        if {[llength $sram_inputs] == 0} {
            error "no SRAM input pins in the design"
        }
        set groups [list setup max {} sram_hold min [list -to $sram_inputs]]
    } elseif {$role eq "fast"} {
        set groups [list hold min {}]
    } else {
        error "no path groups for corner role $role"
    }

    set table [open $prefix.paths.tsv w]
    foreach {group side selection} $groups {
        # The JSON report holds the paths' points. The search with the same options gives the
        # slacks at full precision.
        set options [concat -path_delay $side -group_path_count $count -sort_by_slack $selection]
        report_checks {*}$options -format json > $prefix.$group.json
        # An endpoint can head several path groups, so each is listed once, at its worst.
        set rank 0
        set ends {}
        foreach path [find_timing_paths {*}$options] {
            set end [get_full_name [get_property $path endpoint]]
            if {$end in $ends} {
                continue
            }
            lappend ends $end
            if {[incr rank] > $count} {
                break
            }
            puts $table [join [list $group $rank [format %.6f [expr {[$path slack] * 1e9}]] \
                                   [get_full_name [get_property $path startpoint]] \
                                   $end] \t]
        }
        # The SRAMs' input checks hold only while the memory is enabled. A mode that ties every
        # A_MEN low times none of them, and the table says so instead of showing paths.
        if {$rank == 0 && $group eq "sram_hold"} {
            set enables [get_pins -quiet -of_objects $srams -filter "lib_pin_name == A_MEN"]
            set held 0
            foreach pin $enables {
                if {[sta::pin_sim_logic_value $pin] eq "0"} {
                    incr held
                }
            }
            if {[llength $enables] == [llength $srams] && $held == [llength $srams]} {
                puts $table [join [list none $group "A_MEN held at 0 on all [llength $srams] SRAMs"] \t]
                continue
            }
        }
        if {$rank == 0} {
            close $table
            error "no $group paths"
        }
    }
    close $table
}
