# ABSTRACT
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set name   $::env(HANDOFF_CELL)
set pins   [open $::env(HANDOFF_PINS) w]
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    puts "VIEWS FAIL: $::env(HANDOFF_LEF) has no macro $name"
    exit 1
}
puts $pins "size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach term [$master getMTerms] {
    puts $pins "lef [$term getName] [string tolower [$term getIoType]] [string tolower [$term getSigType]]"
}

# TIMING VIEWS
# Each corner's library names the cell as its own, so all three can be read into one session.
foreach {corner library} $::env(HANDOFF_LIBERTY) {
    read_liberty $library
    set cell [get_lib_cells -quiet ${name}_$corner/$name]
    if {$cell eq ""} {
        puts "VIEWS FAIL: $library has no cell $name in a library ${name}_$corner"
        exit 1
    }
    foreach pin [get_lib_pins ${name}_$corner/$name/*] {
        puts $pins "lib $corner [get_name $pin] [get_property $pin direction]"
    }
}
close $pins
puts "views: $name read from its abstract and [expr {[llength $::env(HANDOFF_LIBERTY)] / 2}] timing views"
