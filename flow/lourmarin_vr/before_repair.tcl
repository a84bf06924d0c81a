source flow/lourmarin_vr/setup.tcl

# LAYOUT BEFORE REPAIR
# The final layout with the listed straps and vias of the hot-spot repair or the IR ECO taken out
# again, for sign-off's IR analysis of the grid as it was. Nothing else of the layout changes.
top_open final
set block [ord::get_db_block]
set shapes {}
foreach list $::env(SHAPE_LISTS) {
    set file [open $build/$list]
    lappend shapes {*}[split [string trim [read $file]] \n]
    close $file
}

set removed 0
foreach shape $shapes {
    set net [$block findNet [lindex $shape 0]]
    foreach wire [[lindex [$net getSWires] 0] getWires] {
        if {[lindex $shape 1] eq "via"} {
            set match [expr {[$wire isVia] && [$wire getViaXY] eq [lrange $shape 2 3]}]
        } else {
            set match [expr {![$wire isVia] && [[$wire getTechLayer] getName] eq [lindex $shape 1]
                && [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] eq [lrange $shape 2 5]}]
        }
        if {$match} {
            odb::dbSBox_destroy $wire
            incr removed
            break
        }
    }
}
if {$removed != [llength $shapes]} {
    error "before repair: $removed of [llength $shapes] repair shapes found in the final layout"
}
puts "before repair: $removed repair shapes taken out"
write_def $build/$::env(LAYOUT_NAME).def
