# ------------------------------------------------------------------
# pins.tcl
# Port regions by edge, from the placed macros
# ------------------------------------------------------------------

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Outline of a wrapper's macro in um: x0 y0 x1 y1
proc macro_box {wrapper} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  error "pins: no macro in wrapper $wrapper"
}

# Size of an abstract and the first shape of each signal pin, as
# {name layer x0 y0 x1 y1}. The supply pins are the grid's straps,
# which the grid script draws.
proc abstract_pins {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "pins: no SIZE in $path"
  }
  set shapes {}
  set pin ""
  set layer ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\M} $line]} {
      break
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend shapes [list $pin $layer $x0 $y0 $x1 $y1]
      set pin ""
    }
  }
  list $width $height $shapes
}

# Stretch of a map that holds a place along an edge, as old0 old1
# new0 new1. The map's points {old new} are sorted by their old place.
proc map_segment {points value} {
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    if {$value <= [lindex $point 0]} {
      break
    }
    set previous $point
  }
  list [lindex $previous 0] [lindex $point 0] [lindex $previous 1] [lindex $point 1]
}

proc map_along {points value} {
  lassign [map_segment $points $value] old0 old1 new0 new1
  if {$old1 - $old0 < 1e-9} {
    return [expr {$new0 + $value - $old0}]
  }
  expr {$new0 + ($value - $old0) * ($new1 - $new0) / ($old1 - $old0)}
}

# Origin and step in dbu of a layer's tracks across an edge
proc track_pattern {layer axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  list $origin $step
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==================================================================
# Pins of the abstract handed over before
# ==================================================================

# A signal port without a pin in the abstract, or a pin without a port,
# stops the flow. The placer leaves every pin placed here where it is.
if {$::env(PIN_ABSTRACT) ne ""} {
  lassign [abstract_pins $::env(PIN_ABSTRACT)] old_width old_height shapes
  set names [lmap shape $shapes {lindex $shape 0}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of the abstract is no port of the block"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $names} {
      error "pins: port [$bterm getName] has no pin in $::env(PIN_ABSTRACT)"
    }
  }
  set die [$block getDieArea]
  set width  [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set same_die [expr {abs($width - $old_width) < 1e-3 && abs($height - $old_height) < 1e-3}]

  # ----------------------------------------------------------------
  # Exact: every pin on the abstract's layer and rectangle
  # ----------------------------------------------------------------

  if {$::env(PIN_MODE) eq "exact"} {
    if {!$same_die} {
      error "pins: the die is $width x $height um and the abstract's $old_width x $old_height um,\
        so the pins cannot stay where the abstract has them (PIN_MODE follow moves them with the edges)"
    }
    foreach shape $shapes {
      lassign $shape name layer x0 y0 x1 y1
      place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    puts "pins: [llength $shapes] pins placed as in $::env(PIN_ABSTRACT)"
    return
  }
  if {$::env(PIN_MODE) ne "follow"} {
    error "pins: PIN_MODE is '$::env(PIN_MODE)', not exact or follow"
  }

  # ----------------------------------------------------------------
  # Follow: same edge, layer and order on the new outline
  # ----------------------------------------------------------------

  # Each macro keeps its distance from the corner (or the middle) of
  # the core that it is placed from, so the edges of its halo map the
  # old outline onto the new one: a stretch of edge between two points
  # held to the same corner keeps its length, and one between points
  # held to different corners shrinks or grows with the die. The old
  # core is taken to lie in its die as the new one does.
  set core [$block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
  set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set maps [dict create x [list {0 0} [list $old_width $width]] y [list {0 0} [list $old_height $height]]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set macro [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    set grow [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {expr {double($value) / $dbu}}]
    foreach axis {x y} low {0 1} high {2 3} old_length [list $old_width $old_height] length [list $width $height] \
            tolerance [list $site_width $row_height] {
      set from_low  [expr {[lindex $macro $low] - [lindex $core_box $low]}]
      set from_high [expr {[lindex $core_box $high] - [lindex $macro $high]}]
      if {abs($from_low - $from_high) <= $tolerance} {
        set shift [expr {($old_length - $length) / 2}]
      } elseif {$from_low < $from_high} {
        set shift 0.0
      } else {
        set shift [expr {$old_length - $length}]
      }
      foreach new [list [expr {[lindex $macro $low] - [lindex $grow $low]}] [expr {[lindex $macro $high] + [lindex $grow $high]}]] {
        set new [expr {min(max($new, 0.0), $length)}]
        set old [expr {min(max($new + $shift, 0.0), $old_length)}]
        dict lappend maps $axis [list $old $new]
      }
    }
  }
  foreach axis {x y} {
    set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique [dict get $maps $axis]]]]
    set last_new -1
    foreach point $points {
      if {[lindex $point 1] < $last_new - 1e-6} {
        error "pins: the macros stand in another order along $axis on the new outline"
      }
      set last_new [lindex $point 1]
    }
    dict set maps $axis $points
  }

  # Edge and place along it of every pin
  set edges [dict create west {} east {} south {} north {}]
  foreach shape $shapes {
    lassign $shape name layer x0 y0 x1 y1
    if {abs($x0) < 1e-6} {
      dict lappend edges west [list [expr {($y0 + $y1) / 2.0}] $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {abs($x1 - $old_width) < 1e-6} {
      dict lappend edges east [list [expr {($y0 + $y1) / 2.0}] $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {abs($y0) < 1e-6} {
      dict lappend edges south [list [expr {($x0 + $x1) / 2.0}] $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {abs($y1 - $old_height) < 1e-6} {
      dict lappend edges north [list [expr {($x0 + $x1) / 2.0}] $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } else {
      error "pins: $name does not touch the outline of the abstract"
    }
  }

  # Pins less than run_gap apart form a run, which moves as one, so
  # that each bus keeps the pitch that the pin placer gave it. A run
  # that lay within one stretch of the map is kept within it.
  set run_gap 2.0
  set moved 0.0
  dict for {edge pins} $edges {
    if {![llength $pins]} {
      continue
    }
    set pins [lsort -real -index 0 $pins]
    set axis   [expr {$edge in {west east} ? "y" : "x"}]
    set length [expr {$axis eq "y" ? $height : $width}]
    set points [dict get $maps $axis]

    set runs {}
    set run {}
    foreach pin $pins {
      if {[llength $run] && [lindex $pin 0] - [lindex $run end 0] > $run_gap} {
        lappend runs $run
        set run {}
      }
      lappend run $pin
    }
    lappend runs $run

    # Each run moves by one shift onto the tracks across the edge, and
    # stays within its stretch where it lay within one.
    set places {}
    set pitch 1e9
    foreach run $runs {
      set first  [lindex $run 0 0]
      set last   [lindex $run end 0]
      set centre [expr {($first + $last) / 2}]
      set half   [expr {($last - $first) / 2}]
      set target [map_along $points $centre]
      lassign [map_segment $points $centre] old0 old1 new0 new1
      set within [expr {$first >= $old0 && $last <= $old1 && $new1 - $new0 >= 2 * $half}]
      if {$within} {
        set target [expr {min(max($target, $new0 + $half), $new1 - $half)}]
      }
      lassign [track_pattern [lindex $run 0 2] $axis] origin step
      set start [expr {$origin + $step * round((round(($target - $half) * $dbu) - $origin) / double($step))}]
      set span  [expr {round(($last - $first) * $dbu)}]
      if {$within && $start < round($new0 * $dbu)} {
        incr start $step
      }
      if {$within && $start + $span > round($new1 * $dbu)} {
        incr start -$step
      }
      foreach pin $run {
        lappend places [expr {$start + round(([lindex $pin 0] - $first) * $dbu)}]
      }
      for {set index 1} {$index < [llength $run]} {incr index} {
        set pitch [expr {min($pitch, [lindex $run $index 0] - [lindex $run [expr {$index - 1}] 0])}]
      }
    }
    if {$pitch > 1e8} {
      set pitch $run_gap
    }

    # In the old order, at least the smallest pitch of the old edge apart
    set pitch_dbu [expr {round($pitch * $dbu)}]
    set previous ""
    foreach pin $pins place $places {
      lassign $pin old name layer pin_width pin_height
      if {$previous ne "" && $place < $previous + $pitch_dbu} {
        set place [expr {$previous + $pitch_dbu}]
      }
      set previous $place
      set along [expr {double($place) / $dbu}]
      set reach [expr {($axis eq "y" ? $pin_height : $pin_width) / 2}]
      if {$along - $reach < 0 || $along + $reach > $length} {
        error "pins: $name would lie off the $edge edge at $along um"
      }
      switch $edge {
        west  { set location [list [expr {$pin_width / 2}] $along] }
        east  { set location [list [expr {$width - $pin_width / 2}] $along] }
        south { set location [list $along [expr {$pin_height / 2}]] }
        north { set location [list $along [expr {$height - $pin_height / 2}]] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height]
      set moved [expr {max($moved, abs($along - $old))}]
    }
    puts [format "pins: %-5s %3d pins in %2d runs, %.2f to %.2f um (abstract %.2f to %.2f um)" $edge [llength $pins] \
      [llength $runs] [expr {double([lindex $places 0]) / $dbu}] [expr {double($previous) / $dbu}] \
      [lindex $pins 0 0] [lindex $pins end 0]]
  }
  puts [format "pins: %d pins follow the edges and order of %s, moved by up to %.2f um" \
    [llength $shapes] $::env(PIN_ABSTRACT) $moved]
  return
}

set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set halo $::env(MACRO_HALO)

lassign [macro_box rec_bank0] rec0_x0 rec0_y0 rec0_x1 rec0_y1
lassign [macro_box rec_bank1] rec1_x0 rec1_y0 rec1_x1 rec1_y1
lassign [macro_box llr_bank0] llr0_x0 llr0_y0 llr0_x1 llr0_y1
lassign [macro_box llr_bank1] llr1_x0 llr1_y0 llr1_x1 llr1_y1
lassign [macro_box nf_ram]    nf_x0 nf_y0 nf_x1 nf_y1

# ==================================================================
# West edge
# ==================================================================

set_io_pin_constraint -group -order -pin_names [port_names {^smp_}] -region left:*
set_io_pin_constraint -group -order -pin_names [port_names {^cand_}] -region left:*

# ==================================================================
# East edge, between nf_ram and llr_bank0
# ==================================================================

set_io_pin_constraint -group -order -pin_names [port_names {^vrd_}] \
  -region right:[expr {$nf_y1 + $halo}]-[expr {$llr0_y0 - $halo}]

# ==================================================================
# North edge, ring in at the west corner and out at the east corner
# ==================================================================

set_io_pin_constraint -group -order -pin_names [port_names {^ring_in_}] \
  -region top:$die_x0-$rec0_x0
set_io_pin_constraint -group -order -pin_names [port_names {^ring_out_}] \
  -region top:$llr0_x1-$die_x1

# ==================================================================
# South edge, in the gap between rec_bank1 and llr_bank1
# ==================================================================

set south_ports [concat \
  [port_names {^(clk|ring_clk|rst_n|ring_rst_n|test_mode)$}] \
  [port_names {^scan_}]]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$rec1_x1 + $halo}]-[expr {$llr1_x0 - $halo}]
