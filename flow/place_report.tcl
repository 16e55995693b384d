# ------------------------------------------------------------------
# place_report.tcl
# Slack, utilization and DEF of the placed design
# ------------------------------------------------------------------

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# ==================================================================
# Design at both corners
# ==================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ==================================================================
# Slack at the slow corner
# ==================================================================

# Derates and uncertainty come with the constraints.
set slow [lindex [sta::scenes] [lsearch $::env(CORNERS) slow]]
set wns [expr {min(0.0, [sta::worst_slack_scene $slow max] * 1e9)}]
set tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]
set worst [expr {[sta::worst_slack_scene $slow max] * 1e9}]

check_setup -verbose > $reports/place_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_design_rules.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 3 > $reports/place_worst_path.rpt

# ==================================================================
# Area
# ==================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ==================================================================
# Summary and DEF
# ==================================================================

set handle [open $reports/place_summary.rpt w]
puts $handle [format "%-28s %12.3f" "setup WNS slow (ns)"       $wns]
puts $handle [format "%-28s %12.3f" "setup TNS slow (ns)"       $tns]
puts $handle [format "%-28s %12.3f" "worst setup slack slow (ns)" $worst]
puts $handle [format "%-28s %12d"   "standard cells"            $cells]
puts $handle [format "%-28s %12.0f" "standard cell area (um2)"  $cell_area]
puts $handle [format "%-28s %12.0f" "macro area (um2)"          $macro_area]
puts $handle [format "%-28s %12.0f" "core area (um2)"           $core_area]
puts $handle [format "%-28s %12.2f" "utilization (%)"           $utilization]
close $handle

write_def $results/3_place.def
