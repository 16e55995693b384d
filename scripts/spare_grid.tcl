# ------------------------------------------------------------------
# spare_grid.tcl
# Spare grid derived on a floorplan, against the settings
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow outline.tcl]

read_db $::env(SPARE_GRID_LAYOUT)
set block [ord::get_db_block]

set grid [outline::spare_grid [outline::core_box $block] [outline::halo_boxes $block] [outline::spare_reach]]
lassign [dict get $grid origin] origin_x origin_y
lassign [dict get $grid pitch]  pitch_x pitch_y
lassign [dict get $grid size]   columns rows

# ==================================================================
# Derived grid
# ==================================================================

set derived [list \
  SPARE_GRID_ORIGIN [format "%.2f %.2f" $origin_x $origin_y] \
  SPARE_GRID_PITCH  [format "%.2f %.2f" $pitch_x $pitch_y] \
  SPARE_GRID_SIZE   "$columns $rows"]

puts [format "spare_grid: %d points outside the halos, the farthest standard-cell point %.1f um from one (reach %g)" \
  [dict get $grid points] [dict get $grid farthest] [outline::spare_reach]]
foreach {name value} $derived {
  set now $::env($name)
  set same [expr {[llength $now] == [llength $value]}]
  foreach a $now b $value {
    if {$same && abs($a - $b) > 0.005} {
      set same 0
    }
  }
  puts [format "spare_grid: %-17s = %-16s %s" $name $value [expr {$same ? "as set" : "set now: $now"}]]
}
