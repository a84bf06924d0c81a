source flow/lourmarin_vr/setup.tcl

top_open 2_floorplan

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
# Rails on Metal1, vertical TopMetal1 straps and horizontal TopMetal2 straps, which carry power
# only and run to the die's edges, where the supply enters. Metal1 and Metal5 both run east-west,
# so the rails are tied straight to TopMetal1.
# The whole block's current spreads from five points a rail along the TopMetal2 straps, so they
# cover 60% of the die (the kit allows 25 to 70%). Straps 10 um wide at a 100 um pitch dropped
# 1.25% at virus power, over the 1.0% of the top's share.
# The rails meet each TopMetal1 strap through stacks of four cuts, not ten: a stack as wide as the
# strap blocked eight Metal2 and Metal4 tracks at every rail, and the global route overflowed in
# the strap columns above the partitions' ports.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 80.0 -offset 20.0
add_pdn_stripe -grid core -layer $supply_layer -width 24.0 -spacing 8.0 -pitch 80.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers [list TopMetal1 $supply_layer]

# SLAB BANKS
# The banks' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 straps at a pitch
# below the 38.8 um height of the short VDD! pins cross every pin of all three nets. The offset
# keeps each VDD strap off the ends of the VDD! and VDDARRAY! pins in both bank rows, where a
# strap that only grazes a pin gets no via.
define_pdn_grid -name slab_bank -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slab_bank -layer Metal5 -width 2.2 -spacing 2.0 -pitch 30.24 -offset 20.8
add_pdn_connect -grid slab_bank -layers {Metal4 Metal5}
add_pdn_connect -grid slab_bank -layers {Metal5 TopMetal1}

# PARTITIONS
# Their supply pins are their own TopMetal1 straps, joined straight to the TopMetal2 straps
# that cross them.
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partition -layers [list TopMetal1 $supply_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# SUPPLY TAPS
# Each rail enters at five points on its TopMetal2 straps: the ends of the southmost and the
# northmost strap, and the middle of the southmost, between partitions 1 and 2.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_layer && [$wire getDX] > [$wire getDY]} {
                lappend straps [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    lassign [lindex $straps 0] south west east
    lassign [lindex $straps end] north north_west north_east
    set inset [ord::microns_to_dbu 5.0]
    set taps [list \
        [list [expr {$west + $inset}] $south] [list $middle $south] [list [expr {$east - $inset}] $south] \
        [list [expr {$north_west + $inset}] $north] [list [expr {$north_east - $inset}] $north]]
    puts "supply taps $name on $supply_layer: [join [lmap tap $taps { format {(%.2f, %.2f)} [ord::dbu_to_microns [lindex $tap 0]] [ord::dbu_to_microns [lindex $tap 1]] }] { }]"
}

stage_save 3_pdn
