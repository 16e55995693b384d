# ------------------------------------------------------------------
# check_floorplan.tcl
# Placed design and flow settings against the floorplan plan
# ------------------------------------------------------------------

# The targets are the plan's, and the flow's settings come from the
# environment. Any FAIL, or a part that cannot run, gives exit code 1.

# A routed layout is held to its own utilization, since the tree and
# the repairs add cells after placement.
set plan_utilization   52.0
set target_utilization [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : $plan_utilization}]
set utilization_slack  1.0
set target_halo        40.0
set target_offset      100.0
set target_chains      8
set position_slack     1.0

set passed 0
set failed 0

proc report {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "check_floorplan: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    report 0 $name "could not run: $message"
  }
}

foreach variable {CHECK_DEF CHECK_LEFS SCAN_SYNC_LIST SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    report 0 settings "$variable is not set"
    finish
  }
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  report 0 design "could not read $::env(CHECK_DEF): $message"
  finish
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ==================================================================
# Core and macros
# ==================================================================

proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# The core is the extent of the rows and the macros along its edges.
set core_box {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend core_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set macros {}
foreach wrapper {rec_bank0 rec_bank1 llr_bank0 llr_bank1 nf_ram} {
  set inst [find_macro $wrapper]
  if {$inst eq ""} {
    report 0 "macro $wrapper" "not found"
    continue
  }
  set box [$inst getBBox]
  set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict set macros $wrapper [list $inst $outline]
  lappend core_box $outline
}
if {![llength $core_box]} {
  report 0 core "no rows and no macros"
  finish
}
set core_x0 [tcl::mathfunc::min {*}[lmap box $core_box {lindex $box 0}]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $core_box {lindex $box 1}]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $core_box {lindex $box 2}]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $core_box {lindex $box 3}]]

proc near {value target} {
  expr {abs($value - $target) <= $::position_slack}
}

# wrapper, orientation, and the conditions on its outline x0 y0 x1 y1
set placements {
  rec_bank0 R0 {[near $y1 $core_y1] && [near [expr {$x0 - $core_x0}] $target_offset]}
  rec_bank1 MX {[near $y0 $core_y0] && [near [expr {$x0 - $core_x0}] $target_offset]}
  llr_bank0 R0 {[near $y1 $core_y1] && [near [expr {$core_x1 - $x1}] $target_offset]}
  llr_bank1 MX {[near $y0 $core_y0] && [near [expr {$core_x1 - $x1}] $target_offset]}
  nf_ram    R0 {[near $x1 $core_x1] && abs(($y0 + $y1) - ($core_y0 + $core_y1)) / 2 <= $row_height}
}
set row_height [expr {[llength [$block getRows]] ? [um [[[lindex [$block getRows] 0] getSite] getHeight]] : 0.0}]
foreach {wrapper orientation condition} $placements {
  if {![dict exists $macros $wrapper]} {
    continue
  }
  lassign [dict get $macros $wrapper] inst outline
  lassign $outline x0 y0 x1 y1
  set actual [$inst getOrient]
  report [expr {$actual eq $orientation}] "macro $wrapper orientation" "$actual, plan $orientation"
  report [expr $condition] "macro $wrapper position" \
    [format "at %.2f %.2f %.2f %.2f in core %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1 $core_x0 $core_y0 $core_x1 $core_y1]
}

# ==================================================================
# Utilization
# ==================================================================

run_check utilization {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  report [expr {abs($utilization - $target_utilization) <= $utilization_slack}] utilization \
    [format "%.2f %% of %.0f um2 (plan %g %%)" $utilization $core_area $target_utilization]

  set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
  report [expr {abs($aspect - 1.5) <= 0.01}] "core aspect" [format "%.3f wide to tall (plan 1.5)" $aspect]

  # The integrator receives the die: its width is 1.5 times its height
  # to within one site.
  set die [$block getDieArea]
  set die_width  [expr {[um [$die xMax]] - [um [$die xMin]]}]
  set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
  set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  set excess [expr {$die_width - 1.5 * $die_height}]
  report [expr {abs($excess) <= $site_width + 1e-6}] "die aspect" \
    [format "%.2f x %.2f um, %.4f wide to tall, %.2f um from 1.5 times the height (limit one site, %.2f um)" \
       $die_width $die_height [expr {$die_width / $die_height}] $excess $site_width]
}

# ==================================================================
# Outline settings
# ==================================================================

# The flow's outline settings against the plan, and the core against
# the size that the settings fix
run_check outline {
  set plan [list FLOORPLAN_ASPECT 1.5 FLOORPLAN_UTILIZATION [expr {$plan_utilization / 100.0}] \
    MACRO_HALO $target_halo MACRO_EDGE_OFFSET $target_offset]
  foreach {name value} $plan {
    set given [expr {[info exists ::env($name)] ? $::env($name) : ""}]
    report [expr {[string is double -strict $given] && abs($given - $value) < 1e-6}] "setting $name" \
      "'$given' (plan [format %g $value])"
  }
  if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && [llength $::env(FLOORPLAN_CORE_SIZE)] == 2} {
    lassign $::env(FLOORPLAN_CORE_SIZE) width height
    report [expr {[near [expr {$core_x1 - $core_x0}] $width] && [near [expr {$core_y1 - $core_y0}] $height]}] "core size" \
      [format "%.2f x %.2f um (FLOORPLAN_CORE_SIZE %s)" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
        $::env(FLOORPLAN_CORE_SIZE)]
  }
}

# ==================================================================
# Keep-outs around the macros
# ==================================================================

run_check keep-outs {
  dict for {wrapper entry} $macros {
    lassign [lindex $entry 1] x0 y0 x1 y1
    set kx0 [expr {$x0 - $target_halo + $position_slack}]
    set ky0 [expr {$y0 - $target_halo + $position_slack}]
    set kx1 [expr {$x1 + $target_halo - $position_slack}]
    set ky1 [expr {$y1 + $target_halo - $position_slack}]
    set intruders {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[um [$box xMin]] < $kx1 && [um [$box xMax]] > $kx0 && [um [$box yMin]] < $ky1 && [um [$box yMax]] > $ky0} {
        lappend intruders "row [$row getName]"
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[um [$box xMin]] < $kx1 && [um [$box xMax]] > $kx0 && [um [$box yMin]] < $ky1 && [um [$box yMax]] > $ky0} {
        lappend intruders [$inst getName]
      }
    }
    report [expr {![llength $intruders]}] "keep-out $wrapper" \
      "[llength $intruders] rows or cells within $target_halo um [lrange $intruders 0 2]"
  }
}

# ==================================================================
# Ports by edge
# ==================================================================

run_check ports {
  set die [$block getDieArea]
  set die_x0 [um [$die xMin]]
  set die_y0 [um [$die yMin]]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

  proc macro_span {wrapper index} {
    if {![dict exists $::macros $wrapper]} {
      return [expr {$index % 2 ? 1e9 : -1e9}]
    }
    lindex [dict get $::macros $wrapper] 1 $index
  }

  # pattern, edge, and the span along the edge from the plan
  set rules [list \
    {^(smp_|cand_)}                                west  -1e9 1e9 \
    {^vrd_}                                        east  [macro_span nf_ram 3] [macro_span llr_bank0 1] \
    {^ring_in_}                                    north -1e9 [macro_span rec_bank0 0] \
    {^ring_out_}                                   north [macro_span llr_bank0 2] 1e9 \
    {^(clk|ring_clk|rst_n|ring_rst_n|test_mode|scan_)} south [macro_span rec_bank1 2] [macro_span llr_bank1 0]]

  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_ports
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {![llength $boxes]} {
      report 0 "port $name" "not placed"
      continue
    }
    set box [lindex $boxes 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set level [[$box getTechLayer] getRoutingLevel]
    if {[near [um [$box xMin]] $die_x0]} {
      set edge west; set along $y
    } elseif {[near [um [$box xMax]] $die_x1]} {
      set edge east; set along $y
    } elseif {[near [um [$box yMin]] $die_y0]} {
      set edge south; set along $x
    } elseif {[near [um [$box yMax]] $die_y1]} {
      set edge north; set along $x
    } else {
      set edge none; set along 0
    }
    set expected ""
    foreach {pattern rule_edge from to} $rules {
      if {[regexp $pattern $name]} {
        set expected [list $rule_edge $from $to]
        break
      }
    }
    if {$expected eq ""} {
      report 0 "port $name" "has no edge in the plan"
      continue
    }
    lassign $expected rule_edge from to
    if {$edge ne $rule_edge || $along < $from || $along > $to || $level > $max_level} {
      report 0 "port $name" [format "%s at %.1f on %s, plan %s between %.1f and %.1f" \
        $edge $along [[$box getTechLayer] getName] $rule_edge $from $to]
    } else {
      dict incr port_edges $rule_edge
    }
  }
  report [expr {$signal_ports == 270}] "port count" "$signal_ports signal ports (plan 270)"
  if {[info exists port_edges]} {
    report 1 "port edges" [join [lmap {edge count} $port_edges {string cat "$edge $count"}] ", "]
  }
}

# ==================================================================
# Scan chains
# ==================================================================

# The loads of a net as {pin object} or {port object}, seen through the
# buffers and inverters that repair adds
proc net_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

run_check scan {
  set synchronizers {}
  set handle [open $::env(SCAN_SYNC_LIST)]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend synchronizers $line
    }
  }
  close $handle

  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      dict set scan_flops [$inst getName] 0
    }
  }

  # Every scan enable pin is on the scan_en port's net, or behind its buffers.
  set enable_port [$block findBTerm scan_en]
  set enabled {}
  if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
    foreach load [net_loads [$enable_port getNet]] {
      lassign $load kind object
      if {$kind eq "pin" && [[$object getMTerm] getName] eq "SCE"} {
        dict set enabled [[$object getInst] getName] 1
      }
    }
  }
  set unenabled [lmap name [dict keys $scan_flops] {expr {[dict exists $enabled $name] ? [continue] : $name}}]
  report [expr {[dict size $scan_flops] > 0 && ![llength $unenabled]}] "scan enable" \
    "[dict size $enabled] scan enable pins on scan_en, [llength $unenabled] elsewhere [lrange $unenabled 0 2]"

  set lengths {}
  set chains $::env(SCAN_CHAINS)
  report [expr {$chains == $target_chains}] "scan chain setting" "SCAN_CHAINS $chains (plan $target_chains)"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      report 0 "scan chain $chain" "scan_in\[$chain\] missing or open"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    set ended 0
    while {1} {
      set next ""
      foreach load [net_loads $net] {
        lassign $load kind object
        if {$kind eq "port"} {
          if {[$object getName] eq $out_name} {
            set ended 1
          }
        } elseif {[[$object getMTerm] getName] eq "SCD"} {
          set next [$object getInst]
        }
      }
      if {$ended || $next eq ""} {
        break
      }
      set name [$next getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
        break
      }
      dict set scan_flops $name 1
      incr length
      set last $name
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set on_synchronizer 0
    foreach prefix $synchronizers {
      if {[string match "${prefix}.*" $last] || [string match "${prefix}/*" $last]} {
        set on_synchronizer 1
      }
    }
    report [expr {$ended && $length > 0}] "scan chain $chain" "$length flops, ends at $out_name: [expr {$ended ? yes : no}]"
    report [expr {!$on_synchronizer}] "scan chain $chain end" "last flop $last"
    lappend lengths $length
  }
  set loose [llength [lmap name [dict keys $scan_flops] {expr {[dict get $scan_flops $name] ? [continue] : $name}}]]
  report [expr {$loose == 0}] "scan coverage" "$loose of [dict size $scan_flops] scan flops on no chain"
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    report [expr {$spread <= 1}] "scan balance" "chain lengths $lengths"
  }
}

# ==================================================================
# Layers
# ==================================================================

run_check layers {
  set levels {}
  foreach name {Metal1 Metal5 TopMetal1 TopMetal2} {
    dict set levels $name [[$tech findLayer $name] getRoutingLevel]
  }
  set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  report [expr {$min_level >= [dict get $levels Metal1] && $min_level <= $max_level && $max_level == [dict get $levels Metal5]}] \
    "signal layers" "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (plan within Metal1 to Metal5, up to Metal5)"

  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      report 0 "grid $supply" "no such net"
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set layers [[$wire getTechLayer] getName] 1
        }
      }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
    set layers [dict keys $layers]
    set pin_layers [dict keys $pin_layers]
    report [expr {"Metal5" in $layers && "TopMetal1" in $layers && "TopMetal2" ni $layers}] \
      "grid $supply" "stripes on [join [lsort $layers] {, }] (plan Metal5 and TopMetal1, no TopMetal2)"
    report [expr {$pin_layers eq "TopMetal1"}] "grid $supply pins" "pins on [join $pin_layers {, }] (plan TopMetal1)"
  }
}

finish
