# ------------------------------------------------------------------
# outline.tcl
# Outline and spare grid of the synthesized netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow outline.tcl]

foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(OUTLINE_DESIGN)

set block [ord::get_db_block]

# ==================================================================
# Areas
# ==================================================================

set areas [outline::netlist_areas $block]
set netlist_cells [expr {[dict get $areas cells] + [llength [dict get $areas macros]]}]

# OUTLINE_CELLS gives a provisional outline for a netlist of that many
# cells (macros included), with the standard-cell area of this one
# scaled to it.
set scale 1.0
if {[info exists ::env(OUTLINE_CELLS)] && $::env(OUTLINE_CELLS) ne ""} {
  set scale [expr {double($::env(OUTLINE_CELLS) - [llength [dict get $areas macros]]) / [dict get $areas cells]}]
  dict set areas cell_area [expr {[dict get $areas cell_area] * $scale}]
}

set site [[outline::find_master sg13g2_inv_1] getSite]
set outline [outline::derive $block $areas $site $::env(OUTLINE_MACRO_SCRIPT)]
dict with outline {}
lassign [dict get $grid origin] origin_x origin_y
lassign [dict get $grid pitch]  pitch_x pitch_y
lassign [dict get $grid size]   columns grid_rows

# ==================================================================
# Limits and pins
# ==================================================================

set die_area [expr {$die_width * $die_height}]
set die_limit ""
set handle [open $::env(OUTLINE_LIMITS)]
set limits [read $handle]
close $handle
regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> die_limit

# A die of another size than the abstract handed over before makes the
# pins follow its edges.
set pin_mode exact
if {$::env(PIN_ABSTRACT) ne ""} {
  set handle [open $::env(PIN_ABSTRACT)]
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $handle] -> abstract_width abstract_height
  close $handle
  if {abs($abstract_width - $die_width) > 1e-3 || abs($abstract_height - $die_height) > 1e-3} {
    set pin_mode follow
  }
}

set spare_cells [expr {$clusters * $cluster_cells}]
# The share rule counts the placed cells, which placement's buffers and
# ties make more than the netlist's.
set cell_growth $::env(OUTLINE_CELL_GROWTH)
set spare_share [expr {100.0 * $spare_cells / ([dict get $areas cells] * $scale * $cell_growth + $spare_cells)}]
set utilization_placed [expr {100.0 * ($placed_area + [dict get $areas macro_area]) / ($core_width * $core_height)}]

# ==================================================================
# Table
# ==================================================================

proc grouped {value {digits 0}} {
  set text [format "%.${digits}f" $value]
  regexp {^(-?\d+)(\.\d+)?$} $text -> whole fraction
  while {[regsub {^(-?\d+)(\d{3})} $whole {\1,\2} whole]} {}
  return $whole$fraction
}

set lines {}
lappend lines [list "Cells after synthesis" [grouped $netlist_cells] \
  [expr {$scale != 1.0 ? "scaled to [grouped $::env(OUTLINE_CELLS)]" : ""}]]
lappend lines [list "Standard-cell area with scan flops (um2)" [grouped [dict get $areas cell_area]] ""]
lappend lines [list "Growth in placement" [format "%.1f%%" [expr {100.0 * ($growth - 1)}]] ""]
lappend lines [list "Spare cells, $clusters clusters of $cluster_cells (um2)" [grouped $spare_area] ""]
lappend lines [list "Revision ties of the other level (um2)" [grouped [dict get $areas revision_area] 1] ""]
lappend lines [list "Macro area (um2)" [grouped [dict get $areas macro_area]] ""]
lappend lines [list "Core area at [format %g [expr {100 * $utilization}]]% (um2)" [grouped $core_area] ""]
lappend lines [list "Core height, $rows rows of [format %.2f $row_height] um (um)" [format %.2f $core_height] ""]
lappend lines [list "Core width, $sites sites of [format %.2f $site_width] um (um)" [format %.2f $core_width] ""]
lappend lines [list "Core offset in the die, x and y (um)" [format "%.2f, %.2f" $core_x0 $core_y0] ""]
lappend lines [list "Die (um)" [format "%.2f x %.2f" $die_width $die_height] ""]
lappend lines [list "Die area (um2)" [grouped $die_area] \
  [expr {$die_limit eq "" ? "no limit found" : "limit [grouped $die_limit]"}]]
lappend lines [list "Utilization after placement" [format "%.1f%%" $utilization_placed] ""]
lappend lines [list "Spare grid, columns by rows" "$columns x $grid_rows" "$clusters points outside the halos"]
lappend lines [list "Spare grid origin (um)" [format "%.2f, %.2f" $origin_x $origin_y] ""]
lappend lines [list "Spare grid pitch (um)" [format "%.2f, %.2f" $pitch_x $pitch_y] ""]
lappend lines [list "Farthest standard-cell point (um)" [format "%.1f" [dict get $grid farthest]] \
  "reach [format %g [outline::spare_reach]]"]
lappend lines [list "Spare cells" [grouped $spare_cells] [format "%.2f%% of the placed cells, estimated" $spare_share]]

set report {}
lappend report "outline: [file tail $::env(OUTLINE_NETLIST)], settled in $passes passes"
lappend report ""
foreach line $lines {
  lassign $line name value note
  lappend report [string trimright [format "  %-48s %18s  %s" $name $value $note]]
}
lappend report ""
# Settings that differ from those given
proc same_setting {now value} {
  if {[llength $now] != [llength $value]} {
    return 0
  }
  foreach a $now b $value {
    if {[string is double -strict $a] && [string is double -strict $b] ? abs($a - $b) > 0.005 : $a ne $b} {
      return 0
    }
  }
  return 1
}

set derived [list \
  FLOORPLAN_CORE_SIZE [format "%.2f %.2f" $core_width $core_height] \
  SPARE_GRID_ORIGIN   [format "%.2f %.2f" $origin_x $origin_y] \
  SPARE_GRID_PITCH    [format "%.2f %.2f" $pitch_x $pitch_y] \
  SPARE_GRID_SIZE     "$columns $grid_rows" \
  PIN_MODE            $pin_mode]
set differ {}
foreach {name value} $derived {
  set now [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {![same_setting $now $value]} {
    lappend differ "  $name is now '$now'"
  }
}
lappend report "Settings for flow/config.mk:"
foreach {name value} $derived {
  lappend report [format "  %-19s = %s" $name $value]
}
if {[llength $differ]} {
  lappend report "" "Settings now given that differ:" {*}$differ
}

set failures {}
if {$die_limit eq ""} {
  lappend failures "no die area limit in $::env(OUTLINE_LIMITS)"
} elseif {$die_area > $die_limit} {
  lappend failures "die area [grouped $die_area] um2 over the limit of [grouped $die_limit]"
}
if {$spare_share > 3.0} {
  lappend failures [format "spares %.2f%% of the cells, over 3%%" $spare_share]
}
foreach failure $failures {
  lappend report "" "FAIL $failure"
}

set handle [open $::env(OUTLINE_REPORT) w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
exit [expr {[llength $failures] > 0}]
