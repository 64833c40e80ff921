# Power grid: Metal1 rails, TopMetal1 straps as block pins, Metal5 over the SRAMs

# Supply pins
# The SRAM array supply joins VDD, since the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 belongs to the chip, so the straps end on TopMetal1 and are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
# Two cuts a via level keep each rail's stack to 0.7 um below TopMetal1. The stock five-cut stacks took a third of
# the vertical tracks under every strap, and each overflowed global-route cell lay under one.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grids
# Each macro brings VDD!, VDDARRAY! and VSS! up as Metal4 columns, which Metal5 stripes cross.
define_pdn_grid -macro -name sram_grid -voltage_domains CORE -cells {RM_IHPSG13_.*} \
  -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 15.12 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
