# ------------------------------------------------------------------
# floorplan.tcl
# Core outline sized from the netlist
# ------------------------------------------------------------------

# The core is a rectangle FLOORPLAN_ASPECT times as wide as tall, as is the
# die around it, and the core's area gives FLOORPLAN_UTILIZATION for the standard cells after placement
# (with scan flops, before the clock tree) plus the macros.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ==================================================================
# Cell and macro area
# ==================================================================

set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_PAIRS) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_area  0.0
set macro_area 0.0
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    lappend macro_masters $master
    continue
  }
  # Flops are counted at the size of the scan twin that replaces them.
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# ==================================================================
# Outline
# ==================================================================

set aspect      $::env(FLOORPLAN_ASPECT)
set utilization $::env(FLOORPLAN_UTILIZATION)
set growth      $::env(FLOORPLAN_GROWTH)
set margin      $::env(FLOORPLAN_MARGIN)

set site "NULL"
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && [llength $::env(FLOORPLAN_CORE_SIZE)] == 2} {
  lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
} else {
  set core_area   [expr {($cell_area * $growth + $macro_area) / $utilization}]
  set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
  set core_width  [expr {$site_width * round($aspect * $core_height / $site_width)}]
}

# The macros of one edge must fit with their offsets and halos.
set offset $::env(MACRO_EDGE_OFFSET)
set halo $::env(MACRO_HALO)
set widths {}
foreach master $macro_masters {
  lappend widths [expr {double([$master getWidth]) / $dbu}]
}
set widths [lsort -real -decreasing [lsort -unique $widths]]
set edge_need [expr {2 * $offset + [lindex $widths 0] + [lindex $widths 1] + 2 * $halo}]
if {$core_width < $edge_need} {
  error "core width $core_width um leaves no room for the edge macros ($edge_need um)"
}

# The core starts on the site and row grid of the die, at least the
# margin inside it. The die that the integrator receives is FLOORPLAN_ASPECT
# times as wide as tall to within one site: the space beside the core is
# widened (or the space above and below it, for a core wider than that)
# by whole sites and rows, and the core keeps the size that the netlist
# gave it.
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
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

set ::env(CORE_AREA) [list $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA)  [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]

# ==================================================================
# Revision cells
# ==================================================================

# Each revision bit keeps the tie cell that synthesis gave it, which the
# tie repair would otherwise replace under a name of its own, so that a
# metal change finds the bit's driver and its other-level neighbour.
set revision_ties [get_cells -hierarchical $::env(REVISION_TIE_CELLS)]
if {[llength $revision_ties] != 8} {
  error "floorplan: [llength $revision_ties] revision tie cells, not 8"
}
set_dont_touch $revision_ties
