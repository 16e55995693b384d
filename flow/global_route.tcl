# ------------------------------------------------------------------
# global_route.tcl
# Routing layers and capacities before global routing
# ------------------------------------------------------------------

# The adjustments set at the floorplan are read again here, so that
# the global router uses them whatever the database kept.
source [file join [file dirname [info script]] fastroute.tcl]

# Diodes at the SRAM inputs
source [file join [file dirname [info script]] sram_antenna.tcl]
