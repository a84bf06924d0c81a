source flow/compositor/setup.tcl

stage_open 2_floorplan

# SUPPLIES
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and vertical TopMetal1 straps, whose shapes are the block's supply pins for
# the top. Metal1 and Metal5 both run east-west, so the rails are tied straight to TopMetal1.
# Each strap pair's via stacks take most of Metal2 and Metal4 under it. The offset keeps the
# pairs 10 um or more off the ray banks' east edge, where the channel's nets turn north, because
# a pair on that edge left global routing over capacity at the corner of bank 1.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RAY BANKS
# The banks' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 straps at a pitch
# below the 38 um height of the short VDD! pins cross every pin of all three nets, and the
# offset keeps their edges off the ends of those pins.
define_pdn_grid -name ray_bank -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid ray_bank -layer Metal5 -width 2.2 -spacing 2.0 -pitch 30.24 -offset 12.0
add_pdn_connect -grid ray_bank -layers {Metal4 Metal5}
add_pdn_connect -grid ray_bank -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

stage_save 3_pdn
