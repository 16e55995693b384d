# ------------------------------------------------------------------
# layout_options.tcl
# Router optimization settings kept in the database
# ------------------------------------------------------------------

# Timed placement and setup repair give the slack beyond the repair
# margin back to area and power. At 160 MHz the repairs otherwise kept
# the larger cells of paths with slack to spare, which raised the energy
# per cycle by 2% at full load over release 4.0's.
set_opt_config -spend_slack 1
