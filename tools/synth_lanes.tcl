# ------------------------------------------------------------------
# synth_lanes.tcl
# Synthesis at another lane count for trial placements
# ------------------------------------------------------------------

# Every read_rtl call of the synthesis script, which is the first word,
# gets the lane count as a parameter of the top.
rename read_rtl read_rtl_sources

proc read_rtl {args} {
  read_rtl_sources -parameter LANES=$::env(SYNTH_LANES) {*}$args
}

source [lindex $argv 0]
