# ------------------------------------------------------------------
# macros.tcl
# SRAM placement along the north, south and east edges
# ------------------------------------------------------------------

# Each SRAM wrapper holds its macro as u_macro.
proc find_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "macros: no macro in wrapper $wrapper"
}

# Puts a wrapper's macro against an edge of the core: from the west or
# east corner by MACRO_EDGE_OFFSET, or flush with the east edge.
proc place_sram {wrapper edge from orientation} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set core   [$block getCoreArea]
  set offset $::env(MACRO_EDGE_OFFSET)
  set halo_x $::env(MACRO_HALO)
  set halo_y $::env(MACRO_HALO)

  set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_x1 [expr {double([$core xMax]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]

  set inst   [find_macro $block $wrapper]
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  switch $from {
    west   { set x [expr {$core_x0 + $offset}] }
    east   { set x [expr {$core_x1 - $offset - $width}] }
    corner { set x [expr {$core_x1 - $width}] }
  }
  switch $edge {
    north  { set y [expr {$core_y1 - $height}] }
    south  { set y $core_y0 }
    middle { set y [expr {($core_y0 + $core_y1 - $height) / 2}] }
  }

  # Snap to the site grid of the core, so that cut rows end cleanly.
  set x [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# ==================================================================
# Candidate records, west half
# ==================================================================

# Pins face the middle band: N at the north edge, FS at the south edge.
place_sram rec_bank0 north west R0
place_sram rec_bank1 south west MX

# ==================================================================
# LLR words, east half
# ==================================================================

place_sram llr_bank0 north east R0
place_sram llr_bank1 south east MX

# ==================================================================
# Noise floors, east edge
# ==================================================================

# Orientation N keeps the Metal4 supply bars upright, so that the Metal5
# stripes cross them, and its pins face south into the statistics unit.
place_sram nf_ram middle corner R0
