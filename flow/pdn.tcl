# Power grid

# Supply connections
# The SRAMs take VDD! for their periphery and VDDARRAY! for the array; both run from the block's VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Metal1 rails under the rows and vertical TopMetal1 straps, which are the block's supply pins, with horizontal
# Metal5 straps between them. Metal1 and Metal5 both run horizontally, so the rails join the grid through via
# stacks under the TopMetal1 straps, and the Metal5 straps sit at row centres to stay clear of those stacks.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 4.4 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Each memory's supply pins run upright on Metal4, so Metal5 straps cross them at a pitch that puts at least two
# straps over the periphery's VDD! pins, which are about 39 um long.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
