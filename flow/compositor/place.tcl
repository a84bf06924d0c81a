source flow/compositor/setup.tcl
source flow/lib/scan.tcl
source flow/lib/fanout_tree.tcl
source flow/lib/spare_cells.tcl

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

# SPARE CELLS
# Clusters go in after stitching, so that no chain takes their flops, and before the reset tree
# and the repairs, which then place round them.
spare_cells $spare_fraction $spare_pitch

# RESET TREE
# The core reset reaches every register in one cycle. It gets a balanced tree of its own,
# because timing repair on the bare net strung dozens of buffers in series across the die.
fanout_tree [[[ord::get_db_block] findBTerm rst_n] getNet] $reset_tree_leaf $reset_tree_upper 8 reset_tree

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
