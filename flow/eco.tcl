# ------------------------------------------------------------------
# eco.tcl
# Functional ECO on the routed database
# ------------------------------------------------------------------

set start_time [clock seconds]

proc ::eco_log {text} {
  global start_time
  puts [format "eco: %4d s  %s" [expr {[clock seconds] - $start_time}] $text]
}

# ==================================================================
# Start database and timing
# ==================================================================

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] fastroute.tcl]

# Fill goes back in at the end
remove_fillers
global_route -start_incremental

# Placement and master of every start cell
array set start_master {}
array set start_place {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set start_master($name) [[$inst getMaster] getName]
  set start_place($name) [$inst getLocation]
}
eco_log "start: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# ==================================================================
# Database queries
# ==================================================================

# Output pin of a net or an instance
proc ::eco_driver {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set ::eco_touched_nets {}
proc ::eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    lappend ::eco_touched_nets [$net getName]
  }
}

# A later ECO names its cells apart from those of the one before.
set ::eco_serial 0
proc ::eco_new_net {} {
  global block
  set name "$::env(ECO_NAMES)_net_[incr ::eco_serial]"
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc ::eco_new_inst {master_name} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set name "$::env(ECO_NAMES)_cell_[incr ::eco_serial]"
  return [odb::dbInst_create $block $master $name]
}

# ==================================================================
# Cones of the patched netlist
# ==================================================================

source $::env(ECO_CONES)

# Scan chains of the start database, as the stitching wrote them
array set chain_members {}
set handle [open $::env(ECO_SCAN_ORDER)]
foreach line [split [string trim [read $handle]] "\n"] {
  regexp {^(\S+) (.*)$} $line -> chain flop
  lappend chain_members($chain) [string map {\\ {}} $flop]
}
close $handle

# New registers and clock gates take the master, clock, reset and scan
# enable of a sibling of the same clock and reset. A clock from a new
# gate replaces the sibling's.
array set net_map {}
array set chain_added {}
set new_registers {}
foreach entry $::eco_registers {
  lassign $entry name master pins sibling_name
  set sibling [$block findInst $sibling_name]
  if {$sibling eq "NULL"} {
    error "eco: sibling $sibling_name of $name is not in the start database"
  }
  set inst [odb::dbInst_create $block [$sibling getMaster] $name]
  lappend new_registers $inst
  array unset pin_net
  array set pin_net $pins
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && [info exists pin_net($pin)]} {
      set net [eco_new_net]
      $iterm connect $net
      set net_map($pin_net($pin)) $net
    }
  }
  foreach iterm [$sibling getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isOutputSignal] || $pin in {D GATE SCD}} {
      continue
    }
    if {[info exists pin_net($pin)] && [info exists net_map($pin_net($pin))]} {
      set net $net_map($pin_net($pin))
    } elseif {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      # A clock leaf at the tree's fanout limit passes the new sink to
      # the emptiest leaf of the same parent net.
      set leaf $net
      set leaf_sinks [llength [$net getITerms]]
      set driver [eco_driver $net]
      if {$leaf_sinks > $::env(ECO_MAX_FANOUT) && $driver ne "NULL"} {
        foreach input [[$driver getInst] getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          foreach other [[$input getNet] getITerms] {
            if {![$other isInputSignal]} {
              continue
            }
            set output [eco_driver [$other getInst]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
              continue
            }
            set sinks [llength [[$output getNet] getITerms]]
            if {$sinks < $leaf_sinks} {
              set leaf [$output getNet]
              set leaf_sinks $sinks
            }
          }
        }
        if {$leaf_sinks > $::env(ECO_MAX_FANOUT)} {
          error "eco: no clock leaf near [$net getName] has room for another sink"
        }
      }
      set net $leaf
    }
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }

  # A new register joins the shortest chain, ahead of that chain's flop
  # nearest its sibling, so that the chains stay balanced.
  if {[$inst findITerm SCD] ne "NULL"} {
    set shortest ""
    foreach chain [lsort -integer [array names chain_members]] {
      if {$shortest eq "" || [llength $chain_members($chain)] < [llength $chain_members($shortest)]} {
        set shortest $chain
      }
    }
    lassign [$sibling getLocation] x y
    set next "NULL"
    set next_distance 0
    foreach member $chain_members($shortest) {
      set flop [$block findInst $member]
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$next eq "NULL" || $distance < $next_distance} {
        set next $flop
        set next_distance $distance
      }
    }
    lappend chain_members($shortest) "added"

    set previous [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    eco_touch $previous
    lappend chain_added([string map {\\ {}} [$next getName]]) $name
  }
  lassign [$sibling getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# A new gate drives its registers through one leaf buffer, as the
# release's gates drive theirs, so that they are clocked no earlier
# than their neighbours.
foreach gate $new_registers {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL"} {
    continue
  }
  set gated [$output getNet]
  set leaf [eco_new_net]
  $gated setSigType CLOCK
  $leaf setSigType CLOCK
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  set buffer [eco_new_inst $::env(ECO_CLOCK_BUFFER)]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $leaf
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_registers $buffer
}
eco_log "registers: [llength $new_registers] added, with leaf buffers"

# Boundary nets: outputs of registers, macros and clock gates, input
# ports and constants, all of which the start database holds.
array set constant_net {}
foreach entry $::eco_boundary {
  lassign $entry name kind first second
  switch $kind {
    inst {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "eco: boundary instance $first is not in the start database"
      }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [eco_new_net]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "eco: boundary port $first is not in the start database"
      }
      set net [$bterm getNet]
    }
    const {
      set constant_net($name) $first
      continue
    }
    new {
      continue
    }
  }
  set net_map($name) $net
  eco_touch $net
}

# Cells of the cones, with new names and nets
set new_cells {}
foreach entry $::eco_cells {
  lassign $entry name master pins
  set inst [eco_new_inst $master]
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    if {[info exists constant_net($net_name)]} {
      set tie [eco_new_inst [expr {$constant_net($net_name) ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      lappend new_cells $tie
      set net [eco_new_net]
      [$tie findITerm [expr {$constant_net($net_name) ? "L_HI" : "L_LO"}]] connect $net
    } elseif {[info exists net_map($net_name)]} {
      set net $net_map($net_name)
    } else {
      set net [eco_new_net]
      set net_map($net_name) $net
    }
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
}
eco_log "cones: [llength $new_cells] cells added"

# Endpoints move to the new cones; their old nets are swept below.
set old_nets {}
foreach entry $::eco_endpoints {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: endpoint $name is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $iterm disconnect
  }
  if {[info exists constant_net($net_name)]} {
    error "eco: endpoint $name/$pin is constant"
  }
  $iterm connect $net_map($net_name)
}

# ==================================================================
# Dead gates
# ==================================================================

set removed {}
set pending {}
foreach net $old_nets {
  lappend pending [$net getName]
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set live 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      set live 1
      break
    }
  }
  if {$live} {
    continue
  }

  # Only combinational core cells are swept
  set driver [eco_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set logic [expr {![$master isBlock] && [string match CORE* [$master getType]]}]
    foreach pattern $::env(ECO_SEQUENTIAL) {
      if {[string match $pattern [$master getName]]} {
        set logic 0
      }
    }
    if {!$logic} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend pending [$input getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
eco_log "dead gates: [llength $removed] cells removed"

# ==================================================================
# Placement of the new cells
# ==================================================================

# Each new cell starts at the mean of its placed neighbours' pins.
# Cells whose neighbours are all new wait for a later pass.
set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} {
          continue
        }
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    } else {
      lappend waiting $inst
    }
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# Start cells are locked, so that legalization moves only new and
# resized cells.
proc ::eco_lock_start_cells {status} {
  global block start_master
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_master($name)]} {
      continue
    }
    if {$start_master($name) ne [[$inst getMaster] getName]} {
      continue
    }
    set current [$inst getPlacementStatus]
    if {$status eq "LOCKED" && $current eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    } elseif {$status eq "PLACED" && $current eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

eco_lock_start_cells LOCKED
detailed_placement
eco_log "new cells placed"

# ==================================================================
# Timing repair on the touched paths
# ==================================================================

# Repair may change only what the ECO touched: every other start cell
# and net is held, so paths that met timing at sign-off stay as routed.
set held {}
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
array set touched {}
foreach name $::eco_touched_nets {
  set touched($name) 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![info exists touched([$net getName])]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}
detailed_placement
eco_lock_start_cells PLACED
eco_log "repair done"

# Slack after repair, on estimated wires
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ==================================================================
# Incremental routing
# ==================================================================

# Every net with a new, removed, moved or resized pin loses its wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![info exists start_master($name)]}]
  if {!$changed} {
    set changed [expr {$start_master($name) ne [[$inst getMaster] getName] || $start_place($name) ne [$inst getLocation]}]
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $::eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
eco_log "$rerouted nets to reroute"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
eco_log "detailed route done"

# Antennas on the new wires
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_antenna_drc.rpt -verbose 1
  check_antennas
}

# ==================================================================
# Fill and views
# ==================================================================

filler_placement $::env(FILL_CELLS)
global_connect

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *FILLER* $name] || [string match *fill* [[$inst getMaster] getName]]} {
    continue
  }
  if {![info exists start_master($name)]} {
    incr added
  } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$start_place($name) ne [$inst getLocation]} {
    incr moved
  }
}

set report [open $::env(ECO_REPORTS)/eco_summary.rpt w]
puts $report "cells added     $added"
puts $report "cells removed   [llength [lsort -unique $removed]]"
puts $report "cells resized   $resized"
puts $report "cells moved     $moved"
puts $report "nets rerouted   $rerouted"
close $report
set removed_file [open $::env(ECO_REPORTS)/eco_removed.txt w]
puts $removed_file [join [lsort -unique $removed] "\n"]
close $removed_file

# Scan chains with the new registers
set order_in  [open $::env(ECO_SCAN_ORDER)]
set order_out [open $::env(ECO_RESULTS)/scan_chains.txt w]
array set chain_length {}
array set chain_first {}
array set chain_last {}
foreach line [split [string trim [read $order_in]] "\n"] {
  regexp {^(\S+) (.*)$} $line -> chain flop
  set flop_name [string map {\\ {}} $flop]
  if {[info exists chain_added($flop_name)]} {
    foreach added $chain_added($flop_name) {
      puts $order_out "$chain $added"
      incr chain_length($chain)
      if {![info exists chain_first($chain)]} {
        set chain_first($chain) $added
      }
    }
  }
  puts $order_out "$chain $flop"
  incr chain_length($chain)
  if {![info exists chain_first($chain)]} {
    set chain_first($chain) $flop
  }
  set chain_last($chain) $flop
}
close $order_in
close $order_out
set scan_in [open $::env(ECO_SCAN_REPORT_START)]
set scan_out [open $::env(ECO_REPORTS)/scan_chains.rpt w]
foreach line [split [string trim [read $scan_in]] "\n"] {
  set chain [lindex $line 0]
  if {[string is integer -strict $chain]} {
    regexp {^\S+\s+\S+\s+(\S+)} $line -> length
    set line [format "%-6d %8d %12.1f  %s / %s" $chain $chain_length($chain) $length \
                $chain_first($chain) $chain_last($chain)]
  }
  puts $scan_out $line
}
close $scan_in
close $scan_out

write_db $::env(ECO_OUT)
eco_log "written $::env(ECO_OUT)"
