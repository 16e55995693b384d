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
#
# Hold in scan shift is repaired again on the global routes. After the
# tree only the estimate of placement timed it, and at 6.25 ns the
# functional repairs that follow left two scan hops from the ring
# registers 0.008 ns short at the fast corner in sign-off. The
# functional constraints are then read again.
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS) {*}$args

    set ::clock_tree_built 1
    foreach file $::env(SHIFT_SDC_FILES) {
      source $file
    }
    set_propagated_clock [all_clocks]
    set_input_delay {*}[at_mean_arrival clk] -min -$::env(CTS_SHIFT_PORT_MARGIN) \
      [get_ports $::env(CTS_SHIFT_PORTS)]
    repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
      {*}$::env(HOLD_REPAIR_ARGS) -verbose

    foreach file $::env(TIMING_SDC_FILES) {
      source $file
    }
    set_propagated_clock [all_clocks]
  }
}
