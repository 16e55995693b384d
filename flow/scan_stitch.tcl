# ------------------------------------------------------------------
# scan_stitch.tcl
# Balanced scan chains stitched by clock group and location
# ------------------------------------------------------------------

proc ::scan_net_of {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc ::scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc ::scan_can_end_chain {inst synchronizers} {
  set name [$inst getName]
  foreach prefix $synchronizers {
    if {[string match "${prefix}.*" $name] || [string match "${prefix}/*" $name]} {
      return 0
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Clock of a flop, traced through buffers and clock gates: "gated" behind
# a gate on the compute clock, "free" straight from the compute clock,
# "other" behind the test clock mux (the ring domain) or anything else.
proc ::scan_clock_kind {inst} {
  set gated 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {$gated ? "gated" : "free"}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return other
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match *lgcp* $name]} {
      set gated 1
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match *buf* $name] || [string match *inv* $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return other
    }
  }
  return other
}

# Moves the old driver of a port's net away when nothing else reads it.
proc ::scan_release_port {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set chain_count $::env(SCAN_CHAINS)

# ==================================================================
# Scan flops and synchronizers
# ==================================================================

set synchronizers {}
set handle [open $::env(SCAN_SYNC_LIST)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend synchronizers $line
  }
}
close $handle

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# ==================================================================
# Order by clock, then by location
# ==================================================================

# Neighbours in a chain that hang on different clock gates see the
# skew between the gates' subtrees in shift, and in release 2.0 that
# took 2,408 hold cells on scan data pins. So the flops of each clock
# net follow one another, and a chain crosses from one gate to the next
# only once per gate. Groups are walked by their centre and flops
# within a group by location, each in bands walked west to east and
# back in turn.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {4 * $row_height}]
set group_band_height [expr {$::env(SCAN_GROUP_BAND) * $dbu}]

proc ::scan_band_key {x y height} {
  set band [expr {$y / $height}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

set groups [dict create]
foreach flop $flops {
  lassign $flop inst x y
  set net [[$inst findITerm CLK] getNet]
  set key [expr {$net eq "NULL" ? "" : [$net getName]}]
  dict lappend groups $key $flop
}

set keyed_groups {}
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set count [llength $members]
  lassign [::scan_band_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group_band_height] band along
  lappend keyed_groups [list $band $along $key]
}

set ordered {}
foreach group [lsort -integer -index 0 [lsort -integer -index 1 $keyed_groups]] {
  set keyed {}
  foreach flop [dict get $groups [lindex $group 2]] {
    lassign $flop inst x y
    lappend keyed [concat [::scan_band_key $x $y $band_height] [list $inst]]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
}
puts "scan_stitch: [dict size $groups] clock groups"

# ==================================================================
# Balanced chains
# ==================================================================

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # The last flop drives scan_out directly, so it must not be a
  # synchronizer, a flop that drives a port, or a flop without a reset,
  # which would leave scan_out unknown after reset in the functional
  # mode (chain 5 once ended on a held data flop of the memory access
  # crossing). Both chain ends are gated
  # compute-clock flops: a ring-domain flop behind the test clock mux sits
  # far from the mean clock arrival, so it breaks hold from scan_in and
  # the skew limit of port registers, and its data would cross to scan_out.
  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $members $index]
    if {[::scan_can_end_chain $candidate $synchronizers] && [::scan_clock_kind $candidate] eq "gated"} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain has no flop that may end it"
  }
  set last [lindex $members $index]
  set members [lreplace $members $index $index]
  for {set index 0} {$index < [llength $members]} {incr index} {
    set candidate [lindex $members $index]
    if {[::scan_can_end_chain $candidate $synchronizers] && [::scan_clock_kind $candidate] eq "gated"} {
      break
    }
  }
  if {$index == [llength $members]} {
    error "scan_stitch: chain $chain has no flop that may start it"
  }
  set first [lindex $members $index]
  set members [concat [list $first] [lreplace $members $index $index] [list $last]]
  lappend chains $members
}

# ==================================================================
# Stitch
# ==================================================================

set enable_net [::scan_net_of $block scan_en]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order  [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %8s %12s  %-s" chain flops length_um "first / last"]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [::scan_net_of $block "scan_in\[$chain\]"]
  set previous_box ""
  set wire 0
  foreach inst $members {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous_net
    set previous_net [::scan_output_net $block $inst]
    set box [$inst getBBox]
    if {$previous_box ne ""} {
      incr wire [expr {abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]
    }
    set previous_box $box
    puts $order "$chain [$inst getName]"
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  ::scan_release_port $block $out_port
  $out_port connect $previous_net

  puts $report [format "%-6d %8d %12.1f  %s / %s" $chain [llength $members] \
    [expr {double($wire) / $dbu}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $order
close $report

puts "Scan stitch: $flop_count flops in $chain_count chains"
