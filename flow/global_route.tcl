# ------------------------------------------------------------------
# global_route.tcl
# Routing layers and capacities before global routing
# ------------------------------------------------------------------

# The adjustments set at the floorplan are read again here, so that
# the global router uses them whatever the database kept.
source [file join [file dirname [info script]] fastroute.tcl]

# Diodes at the SRAM inputs
source [file join [file dirname [info script]] sram_antenna.tcl]

# Repair after global routing takes the same hold options as the
# repair after the tree. The stock helper reads no extra options from
# the settings, so its call is wrapped here.
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS) {*}$args
  }
}
