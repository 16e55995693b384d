# ------------------------------------------------------------------
# global_route_report.tcl
# Slack and area after global routing and its repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] stage_summary.tcl]

::write_stage_summary grt
