# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# pdngen cannot repair the rail channels east of the macros once Metal5
# straps join this grid (PDN-0179), so Metal5 stays over the SRAMs.
# TopMetal1 pairs sit at every twentieth of the die width, so that pairs
# fall on the supply pins at 0.1, 0.3, 0.5, 0.7 and 0.9 of the width.
set core_llx [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set top_pitch [expr {$die_width / 20.0}]
set top_width 6.0
set top_spacing 4.0
set top_offset [expr {$top_pitch - $core_llx - ($top_width + $top_spacing) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their supply pins are upright Metal4 bars, VDD! only in the lower third,
# so dense Metal5 straps cross each of them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 7.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
