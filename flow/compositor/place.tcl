source flow/compositor/setup.tcl
source flow/lib/scan.tcl

stage_open 3_pdn
set_dont_use $kit_dont_use

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
# Chains are stitched once the flops have places, from scan_in[c] to scan_out[c].
scan_stitch $scan_chains scan_in scan_out $scan_columns $scan_sync_first
stage_save 3_1_global

# The flow stops here on an unconstrained endpoint, a missing clock or a loop.
with_output_to_variable setup_findings { check_setup -verbose }
if {[string trim $setup_findings] ne ""} {
    puts $setup_findings
    error "constraints leave parts of the design untimed"
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# Buffers that the first repair put over the ray banks are legalized far from their pins, so
# the slews are repaired once more on legal places.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_save 3_place
stage_report 3_place
