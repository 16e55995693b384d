# ------------------------------------------------------------------
# final_report.tcl
# Timing, antennas and routing layers of the final layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] stage_summary.tcl]

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# ==================================================================
# Timing at both corners
# ==================================================================

foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $reports/final_hold_$corner.rpt
  report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 3 > $reports/final_setup_path_$corner.rpt
  report_checks -path_delay min -corner $corner -fields {slew cap fanout} -digits 3 > $reports/final_hold_path_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_design_rules.rpt

::write_stage_summary final

# ==================================================================
# Antennas and router markers
# ==================================================================

set antenna_nets [check_antennas -report_file $reports/final_antennas.rpt]

set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set handle [open $reports/5_route_drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
  if {$markers == 0 && [file size $reports/5_route_drc.rpt] > 0} {
    error "final_report: no marker read from a router report that is not empty"
  }
}

# ==================================================================
# Signal layers
# ==================================================================

# Signals end at Metal5. A routed signal net with a TopMetal wire or
# via in the final DEF is counted here.
set above 0
set in_nets 0
set handle [open $results/6_final.def]
while {[gets $handle line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets && [regexp {TopMetal|TopVia} $line]} {
    incr above
  }
}
close $handle

set handle [open $reports/final_summary.rpt a]
puts $handle [format "%-30s %12d" "antenna violations"    $antenna_nets]
puts $handle [format "%-30s %12d" "router markers"        $markers]
puts $handle [format "%-30s %12d" "signal wires above Metal5" $above]
close $handle
