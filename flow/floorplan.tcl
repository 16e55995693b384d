# ------------------------------------------------------------------
# floorplan.tcl
# Core outline sized from the netlist
# ------------------------------------------------------------------

# The core is a rectangle FLOORPLAN_ASPECT times as wide as tall, as is
# the die around it. FLOORPLAN_CORE_SIZE (width and height in um) fixes
# the core once the outline is frozen, and make outline prints the value
# for a netlist. Without it the core is sized here by the same rule.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ==================================================================
# Cell and macro area
# ==================================================================

set areas [outline::netlist_areas $block]

# ==================================================================
# Outline
# ==================================================================

set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)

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
  # The trial floorplans of the derivation are undone, so that the flow
  # builds its own from the sizes alone.
  set outline [outline::derive $block $areas $site $::env(MACRO_PLACEMENT_TCL)]
  set core_width  [dict get $outline core_width]
  set core_height [dict get $outline core_height]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
  puts [format "Floorplan: core sized for %d spare clusters in %d passes" \
    [dict get $outline clusters] [dict get $outline passes]]
}

# The macros of one edge must fit with their offsets and halos.
set offset $::env(MACRO_EDGE_OFFSET)
set halo $::env(MACRO_HALO)
set widths {}
foreach master [dict get $areas macros] {
  lappend widths [expr {double([$master getWidth]) / $dbu}]
}
set widths [lsort -real -decreasing [lsort -unique $widths]]
set edge_need [expr {2 * $offset + [lindex $widths 0] + [lindex $widths 1] + 2 * $halo}]
if {$core_width < $edge_need} {
  error "core width $core_width um leaves no room for the edge macros ($edge_need um)"
}

lassign [outline::die_size $core_width $core_height $aspect $margin $row_height $site_width] \
  core_x0 core_y0 die_width die_height

set ::env(CORE_AREA) [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  [dict get $areas cell_area] [dict get $areas macro_area] $core_width $core_height $die_width $die_height]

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

# ==================================================================
# Optimization settings
# ==================================================================

# The router's settings for timed placement and repair stay in the
# database for every later stage.
source $::env(LAYOUT_OPTIONS_TCL)
