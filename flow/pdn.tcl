# ------------------------------------------------------------------
# pdn.tcl
# Power grid of the core and the SRAMs
# ------------------------------------------------------------------

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

# Metal1 rails under the rows, joined by via stacks to vertical TopMetal1
# stripes, which are the block's supply pins. The stripe pitch leaves at
# least one pair over every row piece between the macros. TopMetal2 is
# left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.00 -pitch 37.80 -offset 9.45 -spacing 3.00 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ==================================================================
# SRAM grid
# ==================================================================

# The SRAM supply pins are upright Metal4 bars along the pin edge, so
# horizontal Metal5 stripes run across each macro, close enough that
# every bar is crossed, and take them to the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 12.60 -offset 3.15 -spacing 2.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
