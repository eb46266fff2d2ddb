# Power grid: Metal1 rails and TopMetal1 straps, with Metal5 straps over the SRAMs

set stage pdn
source [file dirname [file normalize [info script]]]/common.tcl

read_stage 2_floorplan

# Supply connections, the SRAMs' array and periphery supplies included
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid. TopMetal1 straps reach the die edge and are the block's supply
# pins, and TopMetal2 stays free for the chip. The rails reach TopMetal1
# through stacked vias. Metal5 straps would need the rails under them tied
# up along their whole length (pdngen reports the rails as unrepaired
# channels otherwise), which walls off Metal2 to Metal4, so over the cells
# Metal5 is left to signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid. The supply pins run upright on Metal4 (VDD! only in the
# periphery, the lowest 47 um in R0), so Metal5 straps cross them at a pitch
# that gives every pin several vias.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
  -offset [expr {$sram_metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Cells are not placed yet, so only the grid and the macros are checked.
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $reports/power_grid_$net.rpt
}

write_stage 3_pdn
