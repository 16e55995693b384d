# ------------------------------------------------------------------
# pdn_check.tcl
# Supply connectivity after the grid is built
# ------------------------------------------------------------------

# The floorplan stage fails here when a supply shape, an SRAM supply pin
# or a row rail is left off its net's grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
