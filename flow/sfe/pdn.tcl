# Power grid

# Supply connections
# The SRAMs' periphery and array supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and reach the TopMetal1 straps above. The
# pitch puts a VDD strap over both the periphery and the array pins, which are 39 and 73 um tall.
# Core-wide Metal5 straps were tried and left rails without vias to TopMetal1 (PDN-0179).
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
