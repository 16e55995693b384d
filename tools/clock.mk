# ------------------------------------------------------------------
# clock.mk
# Clock tree options of the router
# ------------------------------------------------------------------

# The router's tree builder aims at 84 ps on register clock pins unless
# told otherwise, which sizes the always-running trunk up to x16 cells.
# At 200 ps (slow corner) the clock pins stay under 110 ps at typical.
export CTS_TOOL_ARGS = -max_slew 0.2
