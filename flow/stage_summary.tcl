# ------------------------------------------------------------------
# stage_summary.tcl
# Slack and area summary written after each layout stage
# ------------------------------------------------------------------

# The hooks after the tree, global route and the final report call
# it, each with the name of its stage.
proc ::write_stage_summary {stage} {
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

  set handle [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
  foreach corner $::env(CORNERS) {
    set scene [lindex [sta::scenes] [lsearch $::env(CORNERS) $corner]]
    puts $handle [format "%-30s %12.3f" "setup WNS $corner (ns)" \
      [expr {min(0.0, [sta::worst_slack_scene $scene max] * 1e9)}]]
    puts $handle [format "%-30s %12.3f" "worst setup slack $corner (ns)" \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    puts $handle [format "%-30s %12.3f" "setup TNS $corner (ns)" \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
    puts $handle [format "%-30s %12.3f" "worst hold slack $corner (ns)" \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    puts $handle [format "%-30s %12.3f" "hold TNS $corner (ns)" \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  puts $handle [format "%-30s %12d"   "standard cells"           $cells]
  puts $handle [format "%-30s %12.0f" "standard cell area (um2)" $cell_area]
  puts $handle [format "%-30s %12.2f" "utilization (%)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $handle
}
