source scripts/path_groups.tcl

set signoff [file normalize $::env(PATHS_SIGNOFF)]
set mode    $::env(PATHS_MODE)
set role    $::env(PATHS_ROLE)
set prefix  $::env(PATHS_OUT)
set tolerance 0.001

proc fail {message} {
    puts "worst paths: $message"
    puts "WORST PATHS FAIL"
    exit 1
}

# SIGN-OFF INPUTS
# The inputs are taken from the head of sign-off's own timing script for this mode and corner. A
# safe interpreter reads its variable lines, so that nothing else in it runs.
set found {}
foreach script [glob -nocomplain $signoff/timing/$mode/*/sta.tcl] {
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    set file [open $script]
    foreach line [split [read $file] \n] {
        if {[string match "if \{\[catch*" $line]} {
            break
        }
        if {[string match "set ::so::*" $line]} {
            $reader eval $line
        }
    }
    close $file
    set vars [$reader eval {set ::so::vars}]
    if {[dict get $vars SIGNOFF_ROLE] eq $role} {
        lappend found $script
        foreach name {here odb libs spef sdc vars root} {
            set input($name) [$reader eval [list set ::so::$name]]
        }
    }
    interp delete $reader
}
if {[llength $found] != 1} {
    fail "[llength $found] timing scripts of mode $mode at the $role corner in $signoff/timing"
}
set corner_dir [file dirname [lindex $found 0]]

# Sign-off wrote absolute paths into its own folder. They are read from the folder given here, so
# that a copy of a sign-off run can be timed.
set original [file dirname [file dirname [file dirname $input(here)]]]
proc local {path} {
    global original signoff
    if {[string first $original/ $path] == 0} {
        return $signoff/[string range $path [string length $original/] end]
    }
    return $path
}
foreach name {odb spef} {
    set input($name) [local $input($name)]
}
set input(libs) [lmap lib $input(libs) { local $lib }]

# The constraints are read from this checkout, which the slack comparison below holds to the one
# that sign-off read.
set project [pwd]
set input(sdc) [lmap sdc $input(sdc) {
    expr {[string first $input(root)/ $sdc] == 0 ? "$project/[string range $sdc [string length $input(root)/] end]" : $sdc}
}]
foreach file [concat $input(odb) $input(spef) $input(libs) $input(sdc)] {
    if {![file readable $file]} {
        fail "no input $file"
    }
}

# DESIGN AND PARASITICS
suppress_message STA 1212
foreach lib $input(libs) {
    read_liberty $lib
}
read_db $input(odb)
set file [open $input(spef)]
set divider /
while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $file
sta::set_path_divider $divider
read_spef $input(spef)
sta::set_path_divider /

# CONSTRAINTS
# As sign-off reads them: from the project's root, with its mode variables and the tree built,
# clocks propagated, on-chip variation, and recovery, removal and gating checks on.
set ::clock_tree_built 1
foreach {name value} $input(vars) {
    set ::$name $value
    set ::env($name) $value
}
foreach sdc $input(sdc) {
    source $sdc
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read again after the constraints, as sign-off does. An arrival asked for by the SDC leaves each
# net's reduced model in place, which a later set_load would not reach.
sta::set_path_divider $divider
read_spef $input(spef)
sta::set_path_divider /

# SIGN-OFF'S SLACKS
# Its worst slack of each kind and the slack at every endpoint, in ns
set file [open $corner_dir/sta.tsv]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        worst {
            set worst([lindex $fields 1]) [lindex $fields 2]
        }
        slack {
            set key [lindex $fields 1],[lindex $fields 5]
            set slack [lindex $fields 4]
            if {![info exists endpoint($key)] || $slack < $endpoint($key)} {
                set endpoint($key) $slack
            }
        }
    }
}
close $file

set failed 0
foreach side {max min} {
    if {![info exists worst($side)]} {
        fail "no worst $side slack in $corner_dir/sta.tsv"
    }
    set ours [expr {[sta::worst_slack_cmd $side] * 1e9}]
    puts [format "worst paths: %s %s %s worst slack %.6f ns, sign-off %.6f ns" $mode $role $side $ours $worst($side)]
    if {abs($ours - $worst($side)) > $tolerance} {
        puts "worst paths: $mode $role $side slack differs from sign-off's by more than 1 ps"
        set failed 1
    }
}

# PATHS
file mkdir [file dirname $prefix]
if {[catch { write_worst_paths $prefix $role } message]} {
    fail $message
}
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    dict set sram_inputs [get_full_name $pin] 1
}
foreach key [array names endpoint] {
    lassign [split $key ,] side end
    lappend ranked([expr {$side eq "max" ? "setup" : "hold"}]) $endpoint($key)
    if {$side eq "min" && [dict exists $sram_inputs $end]} {
        lappend ranked(sram_hold) $endpoint($key)
    }
}

# Each row's slack must be sign-off's at that endpoint, and the rows of a group must have
# sign-off's worst slacks of that group in order. An empty group must be empty at sign-off too.
set file [open $prefix.paths.tsv]
foreach line [split [string trimright [read $file] \n] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "none"} {
        set group [lindex $fields 1]
        if {[info exists ranked($group)]} {
            puts "worst paths: sign-off times [llength $ranked($group)] $group endpoints, but no path was found"
            set failed 1
        }
        continue
    }
    lassign $fields group rank slack start end
    set side [expr {$group eq "setup" ? "max" : "min"}]
    if {![info exists endpoint($side,$end)]} {
        puts "worst paths: $group path to $end is not in sign-off's slacks"
        set failed 1
        continue
    }
    if {abs($slack - $endpoint($side,$end)) > $tolerance} {
        puts "worst paths: $group path to $end has slack $slack ns, sign-off $endpoint($side,$end) ns"
        set failed 1
    }
    set expected [lindex [lsort -real $ranked($group)] $rank-1]
    if {abs($slack - $expected) > $tolerance} {
        puts "worst paths: $group path $rank has slack $slack ns, sign-off's path $rank $expected ns"
        set failed 1
    }
}
close $file

if {$failed} {
    puts "WORST PATHS FAIL"
    exit 1
}
puts "WORST PATHS PASS $mode $role"
