source flow/$::env(HANDOFF_LEVEL)/setup.tcl

if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
kit_read $macros {slow}
if {[info commands partition_read] ne ""} {
    partition_read
}

# The database and the netlist are written from the signed-off DEF, so that every file handed
# over comes from a layout whose digest sign-off recorded.
read_def $build/final.def
write_db $build/final.odb
write_verilog $build/final.v
puts "database: $build/final.odb and $build/final.v from $build/final.def"
