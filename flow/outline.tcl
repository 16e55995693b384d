# ------------------------------------------------------------------
# outline.tcl
# Outline and spare grid rules of the floorplan
# ------------------------------------------------------------------

# Lengths are in um.

namespace eval outline {
  variable sample_step 10.0
}

proc outline::master_area {master} {
  set dbu [[ord::get_db] getDbuPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc outline::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no cell $name"
  }
  return $master
}

# ==================================================================
# Areas of the netlist
# ==================================================================

# Standard cells are counted at the size of the scan twin that replaces
# their flops. The result holds cells, cell_area, macros, macro_area
# and revision_area, the last being the other-level tie that the spare
# script puts beside each revision tie.
proc outline::netlist_areas {block} {
  set scan_twin [dict create]
  foreach pair $::env(SCAN_FLOP_PAIRS) {
    lassign [split $pair :] plain scan
    dict set scan_twin $plain $scan
  }
  set other_level [dict create sg13g2_tiehi sg13g2_tielo sg13g2_tielo sg13g2_tiehi]

  set cells 0
  set cell_area 0.0
  set macros {}
  set macro_area 0.0
  set revision_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $master
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    if {[string match $::env(REVISION_TIE_CELLS) [$inst getName]]} {
      set revision_master [find_master [dict get $other_level [$master getName]]]
      set revision_area [expr {$revision_area + [master_area $revision_master]}]
    }
    if {[dict exists $scan_twin [$master getName]]} {
      set master [find_master [dict get $scan_twin [$master getName]]]
    }
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  dict create cells $cells cell_area $cell_area macros $macros macro_area $macro_area \
    revision_area $revision_area
}

# Cells and area of one spare cluster
proc outline::cluster_area {} {
  set area 0.0
  foreach entry $::env(SPARE_CELLS) {
    set master [find_master [lindex [split $entry :] 1]]
    set area [expr {$area + [master_area $master]}]
  }
  list [llength $::env(SPARE_CELLS)] $area
}

# ==================================================================
# Core and die
# ==================================================================

# The core height is the square root of the core area over the aspect
# in whole rows, and the width the aspect times the height in whole
# sites.
proc outline::core_size {core_area aspect row_height site_width} {
  set height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
  set width  [expr {$site_width * round($aspect * $height / $site_width)}]
  list $width $height
}

# The core starts on the site and row grid of the die, at least the
# margin inside it. The die is the aspect times as wide as tall to
# within one site: the space beside the core is widened (or the space
# above and below it, for a core wider than that) by whole sites and
# rows. Gives the core's offset and the die's width and height.
proc outline::die_size {core_width core_height aspect margin row_height site_width} {
  set core_y0 [expr {$row_height * ceil($margin / $row_height)}]
  set die_height [expr {$core_height + 2 * $core_y0}]
  set side [expr {($aspect * $die_height - $core_width) / 2}]
  if {$side >= $margin} {
    set core_x0 [expr {$site_width * round($side / $site_width)}]
  } else {
    set core_x0 [expr {$site_width * ceil($margin / $site_width)}]
    set die_width [expr {$core_width + 2 * $core_x0}]
    set core_y0 [expr {$row_height * round(($die_width / $aspect - $core_height) / 2 / $row_height)}]
  }
  list $core_x0 $core_y0 [expr {$core_width + 2 * $core_x0}] [expr {$core_height + 2 * $core_y0}]
}

# ==================================================================
# Macros of a floorplan
# ==================================================================

# Outline of every placed macro grown by its halo: x0 y0 x1 y1
proc outline::halo_boxes {block} {
  set dbu [$block getDefUnits]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $grow left bottom right top
    lappend boxes [list [expr {double([$box xMin] - $left) / $dbu}] [expr {double([$box yMin] - $bottom) / $dbu}] \
                        [expr {double([$box xMax] + $right) / $dbu}] [expr {double([$box yMax] + $top) / $dbu}]]
  }
  return $boxes
}

proc outline::core_box {block} {
  set dbu  [$block getDefUnits]
  set core [$block getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}
}

proc outline::inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# ==================================================================
# Spare grid
# ==================================================================

# Every cell must lie within SPARE_RADIUS of a cluster's centre, which
# may lie up to SPARE_CENTRE_TOLERANCE from its grid point once the
# cluster is legalized, so the grid reaches the difference.
proc outline::spare_reach {} {
  expr {double($::env(SPARE_RADIUS)) - $::env(SPARE_CENTRE_TOLERANCE)}
}

# The first and last columns stand in the middle of the channels
# between the core's west and east edges and the nearest halos, and
# the first and last rows in the middle of the bands between the core's
# south and north edges and the halos of the macros on those edges.
# Columns and rows are added until no point of the standard-cell area,
# sampled every sample_step, is farther than the radius from a point
# outside every halo. Gives a dict of origin, pitch, size, points (the
# clusters) and farthest (the largest distance found).
proc outline::spare_grid {core boxes radius} {
  variable sample_step
  lassign $core core_x0 core_y0 core_x1 core_y1

  # Channels and bands
  set west $core_x1
  set east $core_x0
  set south $core_y0
  set north $core_y1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 > $core_x0} {
      set west [expr {min($west, $x0)}]
    }
    if {$x1 < $core_x1} {
      set east [expr {max($east, $x1)}]
    }
    if {$y0 <= $core_y0} {
      set south [expr {max($south, $y1)}]
    }
    if {$y1 >= $core_y1} {
      set north [expr {min($north, $y0)}]
    }
  }
  set first_x [expr {($core_x0 + $west) / 2}]
  set last_x  [expr {($east + $core_x1) / 2}]
  set first_y [expr {($core_y0 + $south) / 2}]
  set last_y  [expr {($north + $core_y1) / 2}]

  # A plain lattice reaches the radius at half its diagonal.
  set start_pitch [expr {sqrt(2.0) * $radius}]
  set columns [expr {int(ceil(($last_x - $first_x) / $start_pitch)) + 1}]
  set rows    [expr {int(ceil(($last_y - $first_y) / $start_pitch)) + 1}]

  # Sample points of the standard-cell area
  set samples {}
  for {set y $core_y0} {$y <= $core_y1 + 1e-6} {set y [expr {$y + $sample_step}]} {
    for {set x $core_x0} {$x <= $core_x1 + 1e-6} {set x [expr {$x + $sample_step}]} {
      if {![inside $x $y $boxes]} {
        lappend samples $x $y
      }
    }
  }

  while 1 {
    set pitch_x [expr {($last_x - $first_x) / ($columns - 1)}]
    set pitch_y [expr {($last_y - $first_y) / ($rows - 1)}]
    set free [dict create]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $pitch_x}]
        set y [expr {$first_y + $row * $pitch_y}]
        if {![inside $x $y $boxes]} {
          dict set free $column,$row [list $x $y]
        }
      }
    }

    # Nearest free point among the lattice points round each sample
    set farthest 0.0
    foreach {x y} $samples {
      set near_column [expr {int(floor(($x - $first_x) / $pitch_x))}]
      set near_row    [expr {int(floor(($y - $first_y) / $pitch_y))}]
      set nearest 1e9
      for {set row [expr {$near_row - 2}]} {$row <= $near_row + 3} {incr row} {
        for {set column [expr {$near_column - 2}]} {$column <= $near_column + 3} {incr column} {
          if {[dict exists $free $column,$row]} {
            lassign [dict get $free $column,$row] point_x point_y
            set nearest [expr {min($nearest, hypot($point_x - $x, $point_y - $y))}]
          }
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
    if {$farthest <= $radius} {
      break
    }
    if {$columns + $rows > 100} {
      error "outline: no spare grid reaches every cell within $radius um"
    }
    if {$pitch_x >= $pitch_y} {
      incr columns
    } else {
      incr rows
    }
  }
  dict create origin [list $first_x $first_y] pitch [list $pitch_x $pitch_y] size [list $columns $rows] \
    points [dict size $free] farthest $farthest
}

# ==================================================================
# Outline of a netlist
# ==================================================================

# Sizes the core for the netlist's cells after placement, the spare
# clusters and revision ties, and the macros at the utilization. The
# clusters depend on the outline, so a trial floorplan is made with the
# flow's own macro script, the grid is derived on it, and the outline
# is sized again until the count of clusters holds. The block is left
# with the last trial floorplan. Gives a dict of every figure.
proc outline::derive {block areas site macro_script} {
  set dbu         [$block getDefUnits]
  set aspect      $::env(FLOORPLAN_ASPECT)
  set utilization $::env(FLOORPLAN_UTILIZATION)
  set growth      $::env(FLOORPLAN_GROWTH)
  set margin      $::env(FLOORPLAN_MARGIN)
  set site_width  [expr {double([$site getWidth]) / $dbu}]
  set row_height  [expr {double([$site getHeight]) / $dbu}]
  lassign [cluster_area] cluster_cells cluster_area

  set clusters 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set spare_area [expr {$clusters * $cluster_area}]
    set placed_area [expr {[dict get $areas cell_area] * $growth + $spare_area + [dict get $areas revision_area]}]
    set core_area [expr {($placed_area + [dict get $areas macro_area]) / $utilization}]
    lassign [core_size $core_area $aspect $row_height $site_width] core_width core_height
    lassign [die_size $core_width $core_height $aspect $margin $row_height $site_width] \
      core_x0 core_y0 die_width die_height

    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
      }
    }
    initialize_floorplan -site [$site getName] \
      -die_area [list 0 0 $die_width $die_height] \
      -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
    uplevel #0 [list source $macro_script]
    set grid [spare_grid [core_box $block] [halo_boxes $block] [spare_reach]]
    if {[dict get $grid points] == $clusters} {
      break
    }
    set clusters [dict get $grid points]
  }
  if {$pass > 5} {
    error "outline: the count of spare clusters did not settle"
  }

  dict create core_area $core_area core_width $core_width core_height $core_height \
    core_x0 $core_x0 core_y0 $core_y0 die_width $die_width die_height $die_height \
    rows [expr {round($core_height / $row_height)}] sites [expr {round($core_width / $site_width)}] \
    row_height $row_height site_width $site_width growth $growth utilization $utilization \
    clusters $clusters cluster_cells $cluster_cells spare_area $spare_area placed_area $placed_area \
    grid $grid passes $pass
}
