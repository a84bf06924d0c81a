source flow/lib/kit.tcl

# Parasitics of one level's placed layout, estimated from where its cells stand, as SPEF for
# the flat timing of the hierarchy until the extracted files exist.
kit_read {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} slow
if {$::env(ESTIMATE_PARTITION_LIB) ne ""} {
    read_liberty $::env(ESTIMATE_PARTITION_LIB)
}
read_db $::env(ESTIMATE_ODB)
kit_wires
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimate: [llength [get_nets *]] nets written to $::env(ESTIMATE_SPEF)"
