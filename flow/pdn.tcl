# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, and the SRAM supplies
source flow/common.tcl
load_stage scan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails and the Metal5 straps run east to west out to the
# die edge, so abutted copies join their grids in metal. TopMetal1 carries
# the macro's supply pins and TopMetal2 is left to the chip.
set m5_spacing [expr {$::env(PDN_M5_PITCH) / 2 - $::env(PDN_M5_WIDTH)}]
set tm1_spacing [expr {$::env(PDN_TM1_PITCH) / 2 - $::env(PDN_TM1_WIDTH)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins -extend_to_boundary
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
    -spacing $m5_spacing -offset [expr {$::env(PDN_M5_PITCH) / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
    -spacing $tm1_spacing -offset [expr {$::env(PDN_TM1_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes across
# their full height. The core grid's Metal5 straps pass over them, and
# this grid only drops the vias.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# Every supply pin reaches a supply net, and both nets reach the pins
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
