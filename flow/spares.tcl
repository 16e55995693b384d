# ------------------------------------------------------------------
# spares.tcl
# Spare cell clusters and the revision's other-level ties
# ------------------------------------------------------------------

# Runs after global placement. Each grid point of the standard-cell area
# gets a cluster of spare cells with tie cells of its own, so that a
# metal-only change finds a spare within reach of any cell. Spares are
# placed close round their point and legalized with the rest.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc ::spare_um {value} {
  expr {round($value * $::spare_dbu)}
}
set ::spare_dbu $dbu

proc ::spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# ==================================================================
# Settings
# ==================================================================

set prefix     $::env(SPARE_PREFIX)
set tie_fanout $::env(SPARE_TIE_FANOUT)
lassign $::env(SPARE_GRID_ORIGIN) x0 y0
lassign $::env(SPARE_GRID_PITCH)  pitch_x pitch_y
lassign $::env(SPARE_GRID_SIZE)   columns rows

set logic_kinds {}
set tie_kinds   {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind master_name
  set master [spare_master $master_name]
  dict set kind_master $kind $master
  if {[string match "*tie*" $master_name]} {
    lappend tie_kinds $kind
  } else {
    lappend logic_kinds $kind
  }
}

# Tie nets, in the order in which they take spare inputs
set tie_nets {}
foreach kind $tie_kinds {
  set master [dict get $kind_master $kind]
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  if {$output eq ""} {
    error "spares: [$master getName] has no output"
  }
  dict set tie_output $kind $output
}

# ==================================================================
# Blocked grid points
# ==================================================================

set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set grow_l 0; set grow_b 0; set grow_r 0; set grow_t 0
  if {$halo ne "NULL"} {
    set grow_l [$halo xMin]; set grow_b [$halo yMin]
    set grow_r [$halo xMax]; set grow_t [$halo yMax]
  }
  lappend blocked [list [expr {[$box xMin] - $grow_l}] [expr {[$box yMin] - $grow_b}] \
                        [expr {[$box xMax] + $grow_r}] [expr {[$box yMax] + $grow_t}]]
}

proc ::spare_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# ==================================================================
# Rows
# ==================================================================

set row_height 0
set site_width 0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  break
}
set row_origin_y [[lindex [$block getRows] 0] getBBox]
set row_origin_y [$row_origin_y yMin]
set row_origin_x [[[lindex [$block getRows] 0] getBBox] xMin]

proc ::spare_snap {value origin step} {
  expr {$origin + round(double($value - $origin) / $step) * $step}
}

# ==================================================================
# Clusters
# ==================================================================

# The cells of a cluster stand in three rows centred on the point.
set cluster_rows 3
set width_total 0
foreach kind [concat $logic_kinds $tie_kinds] {
  incr width_total [[dict get $kind_master $kind] getWidth]
}
set row_width [expr {int(ceil(double($width_total) / $cluster_rows))}]

set clusters 0
set cells 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set px [spare_um [expr {$x0 + $column * $pitch_x}]]
    set py [spare_um [expr {$y0 + $row * $pitch_y}]]
    if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
      continue
    }
    if {[spare_blocked $px $py $blocked]} {
      continue
    }
    set tag [format "%s_c%02d_r%02d" $prefix $column $row]

    # Places
    set start_x [spare_snap [expr {$px - $row_width / 2}] $row_origin_x $site_width]
    set start_y [spare_snap [expr {$py - ($cluster_rows * $row_height) / 2}] $row_origin_y $row_height]
    set x $start_x
    set y $start_y
    set insts [dict create]
    foreach kind [concat $logic_kinds $tie_kinds] {
      set master [dict get $kind_master $kind]
      if {$x + [$master getWidth] > $start_x + $row_width && $x > $start_x} {
        set x $start_x
        incr y $row_height
      }
      set inst [odb::dbInst_create $block $master "${tag}_$kind"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set insts $kind $inst
      incr x [$master getWidth]
      incr cells
    }

    # Tie nets
    set nets {}
    foreach kind $tie_kinds {
      set net_name "${tag}_[string map {tielo lo tiehi hi} $kind]"
      set net [odb::dbNet_create $block $net_name]
      [[dict get $insts $kind] findITerm [dict get $tie_output $kind]] connect $net
      lappend nets $net
    }

    # Inputs go to the ties in turn, at most tie_fanout each.
    set index 0
    set loads 0
    foreach kind $logic_kinds {
      set inst [dict get $insts $kind]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$loads == $tie_fanout} {
          incr index
          set loads 0
        }
        if {$index >= [llength $nets]} {
          error "spares: $tag has more inputs than its ties may drive"
        }
        $iterm connect [lindex $nets $index]
        incr loads
      }
    }

    # Repair keeps its hands off spares, ties and tie nets. Flops are
    # left free, since the tree builder stops at a dont_touch flop.
    dict for {kind inst} $insts {
      if {$kind ne "flop"} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    foreach net $nets {
      set_dont_touch [get_nets [$net getName]]
    }
    incr clusters
  }
}

# ==================================================================
# Revision
# ==================================================================

# Beside each revision tie stands one of the other level, whose output
# a metal change joins to the bit in place of the first. Both are
# fixed on a legal site of the row nearest to where the placer put the
# tie, since legalized apart they ended up to 14 um from each other.
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}

proc ::spare_pair_place {tie alt row_y orient start_x} {
  set width [expr {[[$tie getMaster] getWidth] + [[$alt getMaster] getWidth]}]
  set x $start_x
  set key $row_y
  while 1 {
    set clear 1
    foreach span [expr {[dict exists $::spare_taken $key] ? [dict get $::spare_taken $key] : {}}] {
      lassign $span x1 x2
      if {$x < $x2 && $x + $width > $x1} {
        set x $x2
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  dict lappend ::spare_taken $key [list $x [expr {$x + $width}]]
  $tie setOrient $orient
  $tie setLocation $x $row_y
  $tie setPlacementStatus FIRM
  $alt setOrient $orient
  $alt setLocation [expr {$x + [[$tie getMaster] getWidth]}] $row_y
  $alt setPlacementStatus FIRM
}
set ::spare_taken [dict create]

set revision 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(REVISION_TIE_CELLS) $name]} {
    continue
  }
  if {![regexp {g_bit\\?\[([0-9]+)\\?\]} $name -> bit]} {
    error "spares: no bit number in $name"
  }
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "sg13g2_tiehi"} {
    set other [spare_master sg13g2_tielo]
  } elseif {$master_name eq "sg13g2_tielo"} {
    set other [spare_master sg13g2_tiehi]
  } else {
    error "spares: revision cell $name is a $master_name"
  }
  set alt [odb::dbInst_create $block $other "revision_alt_$bit"]
  lassign [$inst getLocation] x y
  set row_y [spare_snap $y $row_origin_y $row_height]
  if {![dict exists $rows_by_y $row_y]} {
    error "spares: no row at [expr {double($row_y) / $dbu}] um for $name"
  }
  set row [dict get $rows_by_y $row_y]
  set row_x [[$row getBBox] xMin]
  ::spare_pair_place $inst $alt $row_y [$row getOrient] [spare_snap $x $row_x $site_width]

  # The other-level tie drives a net of its own with no load, so that it
  # stands in the netlist's connectivity like every other cell. Left
  # unconnected, it was counted as a cell added once a metal change
  # joined it. The net's name differs from the cell's, since netlist
  # readers refuse a net and a cell of one name.
  set alt_net [odb::dbNet_create $block "revision_alt_${bit}_output"]
  $alt_net setSigType SIGNAL
  foreach iterm [$alt getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $alt_net
    }
  }
  set_dont_touch [get_cells [$alt getName]]
  set_dont_touch [get_nets [$alt_net getName]]
  incr revision
}
if {$revision != 8} {
  error "spares: $revision revision cells, not 8"
}

global_connect
puts "spares: $clusters clusters, $cells cells, $revision revision ties paired"
