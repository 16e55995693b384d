# ------------------------------------------------------------------
# cts_repair.tcl
# Clock balance, SRAM clocks and repair after the tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] stage_summary.tcl]

set block [ord::get_db_block]
set fanout_limit $::env(CTS_CLUSTER_SIZE)

# Kind of a cell in a clock network: buffer, gate or other
proc ::clock_cell_kind {master} {
  global clock_cell_kinds
  set name [$master getName]
  if {![info exists clock_cell_kinds($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      set clock_cell_kinds($name) other
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set clock_cell_kinds($name) buffer
    } elseif {[get_property $cell is_clock_gate]} {
      set clock_cell_kinds($name) gate
    } else {
      set clock_cell_kinds($name) other
    }
  }
  return $clock_cell_kinds($name)
}

proc ::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc ::box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::inst_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc ::inst_centre_um {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [::box_centre [$inst getBBox]] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc ::sta_pin {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest clock arrival at a pin, or nothing where no clock reaches it
proc ::clock_arrival {iterm} {
  set pin [::sta_pin $iterm]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e9} {
    return ""
  }
  return $arrival
}

# Cell for one more step of delay ahead of a pad: the first of
# CTS_DELAY_CELLS (longest first) whose delay fits the gap, or none
proc ::delay_cell {gap} {
  foreach {cell delay} $::env(CTS_DELAY_CELLS) {
    if {$delay <= $gap + $::env(CTS_PAD_TOLERANCE)} {
      return $cell
    }
  }
  return ""
}

# Register clock pins below a net, through buffers and inverters
proc ::registers_below {net register_pins} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [::net_loads $net] {
      if {[dict exists $register_pins $load]} {
        lappend found $load
      } elseif {[::clock_cell_kind [[$load getInst] getMaster]] eq "buffer"} {
        set output [::inst_output [$load getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}

# ==================================================================
# Test clock mux at the root
# ==================================================================

# cts.tcl took the mux's clock input off the tree; it joins the clock
# port's own net, ahead of the root buffer.
if {![info exists ::test_clock_mux_pins] || ![llength $::test_clock_mux_pins]} {
  error "cts_repair: no test clock mux input was taken off the tree"
}
foreach entry $::test_clock_mux_pins {
  lassign $entry inst_name pin_name port_name
  [[$block findInst $inst_name] findITerm $pin_name] connect [[$block findBTerm $port_name] getNet]
}
puts "Test clock mux: [llength $::test_clock_mux_pins] clock inputs joined to their ports"

# ==================================================================
# Clock trunk
# ==================================================================

# The clock with the most registers, and the gates and ungated register
# pins that its trunk reaches through buffers and inverters
set main_clock ""
set main_registers 0
foreach clock [all_clocks] {
  set count [llength [all_registers -clock $clock -cells]]
  if {$count > $main_registers} {
    set main_clock $clock
    set main_registers $count
  }
}
set main_clock_name [get_name $main_clock]
set main_port [$block findBTerm [get_full_name [lindex [get_property $main_clock sources] 0]]]

# ==================================================================
# Trunk levels
# ==================================================================

# The tree builder splits the trunk into branch levels where the
# placement spreads its leaf drivers, and every level switches in each
# cycle: at 160 MHz three such inverters took 0.037 mW in idle. The leaf
# drivers (the cells that drive the first-level gates and the
# always-running root) hang on the root directly, and the root's cell
# keeps the polarity of the levels that it replaces. The gate pads below
# then even out the arrivals.
set roots {}
foreach load [::net_loads [$main_port getNet]] {
  if {[::clock_cell_kind [[$load getInst] getMaster]] eq "buffer"} {
    lappend roots [$load getInst]
  }
}
if {[llength $roots] != 1} {
  error "cts_repair: [llength $roots] trunk roots on [$main_port getName]"
}
set root [lindex $roots 0]

proc ::is_inverter {inst} {
  get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_inverter
}

set leaf_drivers [dict create]
set between {}
set pending [list [list [[::inst_output $root] getNet] 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach load [::net_loads $net] {
    set inst [$load getInst]
    if {[::clock_cell_kind [$inst getMaster]] ne "buffer" || [$inst getName] eq $::always_running_root} {
      continue
    }
    set output [[::inst_output $inst] getNet]
    set drives_buffers 0
    foreach next [::net_loads $output] {
      set next_inst [$next getInst]
      if {[::clock_cell_kind [$next_inst getMaster]] eq "buffer" && [$next_inst getName] ne $::always_running_root} {
        set drives_buffers 1
      }
    }
    if {$drives_buffers} {
      lappend between $inst
      lappend pending [list $output [expr {($parity + [::is_inverter $inst]) % 2}]]
    } else {
      dict set leaf_drivers $inst $parity
    }
  }
}

set parities [lsort -unique [dict values $leaf_drivers]]
if {![llength $between]} {
  puts "Clock trunk: root [$root getName] drives [dict size $leaf_drivers] leaf drivers, no level between"
} elseif {[llength $parities] != 1 || [dict size $leaf_drivers] > $fanout_limit} {
  puts "Clock trunk: [llength $between] cells between the root and [dict size $leaf_drivers] leaf drivers kept"
} else {
  set inverting [expr {([::is_inverter $root] + [lindex $parities 0]) % 2}]
  set root_cell [expr {$inverting ? "sg13g2_inv_4" : "sg13g2_buf_4"}]
  if {[[$root getMaster] getName] ne $root_cell} {
    $root swapMaster [[ord::get_db] findMaster $root_cell]
  }
  set root_net [[::inst_output $root] getNet]
  dict for {driver parity} $leaf_drivers {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $root_net
  }
  set touched {}
  foreach inst $between {
    lappend touched [[$inst findITerm A] getNet] [[::inst_output $inst] getNet]
  }
  foreach inst $between {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $touched] {
    if {$net ne $root_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  detailed_placement
  puts "Clock trunk: [llength $between] cells between the root and [dict size $leaf_drivers] leaf drivers removed, root $root_cell"
}

set trunk_gates {}
set ungated_pins {}
set pending [list [$main_port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [::net_loads $net] {
    set kind [::clock_cell_kind [[$load getInst] getMaster]]
    if {[dict exists $register_pins $load]} {
      lappend ungated_pins $load
    } elseif {$kind eq "gate"} {
      lappend trunk_gates [$load getInst]
    } elseif {$kind eq "buffer"} {
      set output [::inst_output [$load getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {![llength $trunk_gates]} {
  error "cts_repair: no clock gate on the trunk of [get_name $main_clock]"
}
puts "Clock trunk: [llength $trunk_gates] gates, [llength $ungated_pins] ungated register pins"

# Gates clocked by other gates (those inside a lane, below its lane
# gate), found through the buffers of each gate's own subtree
proc ::gates_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [::net_loads $net] {
      set kind [::clock_cell_kind [[$load getInst] getMaster]]
      if {$kind eq "gate"} {
        lappend found [$load getInst]
      } elseif {$kind eq "buffer"} {
        set output [::inst_output [$load getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set all_gates $trunk_gates
set parent_gates [dict create]
set pending $trunk_gates
while {[llength $pending]} {
  set gate [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inner [::gates_below [[::inst_output $gate] getNet]]
  if {[llength $inner]} {
    dict set parent_gates $gate 1
    lappend all_gates {*}$inner
    lappend pending {*}$inner
  }
}
puts "Clock gates: [llength $all_gates] in all, [dict size $parent_gates] of them clocking other gates"

# ==================================================================
# Gate subtrees balanced
# ==================================================================

# The subtrees below the gates differ by up to 0.6 ns. Each gate whose
# latest register is early gets a buffer right behind it, and delay
# cells ahead of that buffer, which switch only while the gate is
# enabled, up to the latest arrival of most gates. The gates above that
# target are left as they are. A delay cell gives two to five times the
# delay of a buffer for about the same power.
set pad_cell $::env(CTS_PAD_BUFFER)
set leaf_pad_cell $::env(CTS_LEAF_PAD_BUFFER)
set pad_rounds $::env(CTS_PAD_ROUNDS)
estimate_parasitics -placement

set gate_pads 0
for {set round 1} {$round <= $pad_rounds} {incr round} {
  set latest [dict create]
  set pin_arrivals [dict create]
  foreach gate $all_gates {
    set arrivals {}
    foreach pin [::registers_below [[::inst_output $gate] getNet] $register_pins] {
      set arrival [::clock_arrival $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
        dict lappend pin_arrivals $gate [list $pin $arrival]
      }
    }
    if {[llength $arrivals]} {
      dict set latest $gate [tcl::mathfunc::max {*}$arrivals]
    }
  }
  set sorted [lsort -real [dict values $latest]]
  if {$round == 1} {
    set target [lindex $sorted [expr {int($::env(CTS_GATE_TARGET_SHARE) * ([llength $sorted] - 1))}]]
    puts [format "Gate subtrees: latest register %.3f to %.3f ns, target %.3f ns" \
      [lindex $sorted 0] [lindex $sorted end] $target]

    # Gates whose registers feed a later gate's registers without logic
    # follow that gate's latest arrival, less the lead, where it lies
    # above the common target.
    set follow_targets [dict create]
    foreach {leader_name follower_pattern lead} $::env(CTS_GATE_FOLLOW) {
      set leader [$block findInst $leader_name]
      if {$leader eq "NULL" || ![dict exists $latest $leader]} {
        error "cts_repair: no clocked gate $leader_name to follow"
      }
      set goal [expr {[dict get $latest $leader] - $lead}]
      set followers 0
      foreach gate $all_gates {
        if {[string match $follower_pattern [$gate getName]] && $goal > $target} {
          dict set follow_targets $gate $goal
          incr followers
        }
      }
      if {!$followers} {
        error "cts_repair: no gate $follower_pattern follows $leader_name"
      }
      puts [format "Gate subtrees: %d gates follow %s to %.3f ns" $followers $leader_name $goal]
    }
  }

  # Below a gate that clocks other gates, only the early leaves of its
  # own registers are padded, since a buffer at the gate would delay the
  # inner gates as well. A leaf pad drives a whole leaf, so it is a
  # stronger cell than the pads behind gates.
  set inserted 0
  dict for {gate arrival} $latest {
    set goal $target
    if {[dict exists $follow_targets $gate]} {
      set goal [dict get $follow_targets $gate]
    }
    if {$arrival >= $goal - $::env(CTS_PAD_TOLERANCE)} {
      continue
    }
    if {[dict exists $parent_gates $gate]} {
      set leaves [dict create]
      foreach entry [dict get $pin_arrivals $gate] {
        lassign $entry pin pin_arrival
        dict lappend leaves [[$pin getNet] getName] [list [::sta_pin $pin] $pin_arrival]
      }
      dict for {leaf entries} $leaves {
        set leaf_latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
        if {$leaf_latest >= $goal - $::env(CTS_PAD_TOLERANCE)} {
          continue
        }
        set driver [[::net_driver [$block findNet $leaf]] getInst]
        if {![string match clock_leaf_pad* [$driver getName]]} {
          set pad [insert_buffer -buffer_cell $leaf_pad_cell -load_pins [lmap entry $entries {lindex $entry 0}] \
            -buffer_name clock_leaf_pad -net_name clock_leaf_padded]
        } else {
          set cell [::delay_cell [expr {$goal - $leaf_latest}]]
          if {$cell eq ""} {
            continue
          }
          set driver_cell [get_cells [$driver getName]]
          unset_dont_touch $driver_cell
          set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins -of_objects $driver_cell -filter "direction == input"] \
            -buffer_name clock_leaf_pad -net_name clock_leaf_padded]
          set_dont_touch $driver_cell
        }
        set_dont_touch $pad
        incr inserted
      }
      continue
    }
    set cell $pad_cell
    set loads [::net_loads [[::inst_output $gate] getNet]]
    if {[llength $loads] == 1 && [string match clock_gate_pad* [[[lindex $loads 0] getInst] getName]]} {
      set cell [::delay_cell [expr {$goal - $arrival}]]
      if {$cell eq ""} {
        continue
      }
    }
    set net [get_nets [[[::inst_output $gate] getNet] getName]]
    set pad [insert_buffer -buffer_cell $cell -net $net -location [::inst_centre_um $gate] \
      -buffer_name clock_gate_pad -net_name clock_gate_padded]
    set_dont_touch $pad
    incr inserted
  }
  incr gate_pads $inserted
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
puts [format "Gate subtrees: %d cells in %d rounds, latest register %.3f to %.3f ns" \
  $gate_pads $round [lindex $sorted 0] [lindex $sorted end]]

# ==================================================================
# Always-running registers
# ==================================================================

# The registers on the trunk run in every cycle and hang on a tree of
# their own below one root buffer (cts.tcl). They are brought to the
# mean arrival of the gated registers, so that the paths between the two
# need few hold cells and port budgets hold in both modes. Delay cells
# go on the root's input first, where one cell delays the whole group,
# and only leaves still early after that get a buffer of their own.
set gated_pins {}
foreach gate $all_gates {
  foreach pin [::registers_below [[::inst_output $gate] getNet] $register_pins] {
    lappend gated_pins [::sta_pin $pin]
  }
}

proc ::mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e9} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "cts_repair: no clock arrival at [llength $pins] pins"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

if {![info exists ::always_running_root]} {
  error "cts_repair: cts.tcl left no root buffer for the always-running registers"
}
set root_input [get_pins -of_objects [get_cells $::always_running_root] -filter "direction == input"]
set always_running_sta [lmap pin $ungated_pins {::sta_pin $pin}]
set root_delays {}
for {set round 1} {$round <= $pad_rounds} {incr round} {
  set gated_mean [::mean_arrival $gated_pins]
  set group_mean [::mean_arrival $always_running_sta]
  if {$round == 1} {
    puts [format "Always-running registers: %d, mean %.3f ns, gated mean %.3f ns" \
      [llength $ungated_pins] $group_mean $gated_mean]
  }
  set cell [::delay_cell [expr {$gated_mean - $group_mean}]]
  if {$cell eq ""} {
    break
  }
  set delay [insert_buffer -buffer_cell $cell -load_pins $root_input \
    -buffer_name always_running_clock_delay -net_name always_running_clock_delayed]
  set root_input [get_pins -of_objects $delay -filter "direction == input"]
  lappend root_delays $delay
  estimate_parasitics -placement
}
foreach delay $root_delays {
  set_dont_touch $delay
}
puts [format "Always-running registers: %d delay cells at the root, mean %.3f ns, gated mean %.3f ns" \
  [llength $root_delays] [::mean_arrival $always_running_sta] [::mean_arrival $gated_pins]]

# An early leaf gets a buffer of its own in front of its registers in
# the first round, and later rounds put delay cells ahead of that
# buffer, which cost less power than a chain of buffers.
proc ::pad_early_registers {pins skew name reference_pins rounds pad_cell} {
  set block [ord::get_db_block]
  set pads 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set mean [::mean_arrival $reference_pins]

    # Early registers grouped by the net that clocks them
    set early [dict create]
    set earliest [dict create]
    foreach pin $pins {
      set arrival [::clock_arrival $pin]
      if {$arrival ne "" && $arrival < $mean - $skew} {
        set net [[$pin getNet] getName]
        dict lappend early $net [::sta_pin $pin]
        if {![dict exists $earliest $net] || $arrival < [dict get $earliest $net]} {
          dict set earliest $net $arrival
        }
      }
    }
    if {$round == 1} {
      puts [format "%s registers: %d, %d more than %.2f ns before the mean of %.3f ns" \
        $name [llength $pins] [tcl::mathop::+ 0 {*}[lmap group [dict values $early] {llength $group}]] $skew $mean]
    }
    if {![dict size $early]} {
      break
    }
    dict for {net group} $early {
      set driver [[::net_driver [$block findNet $net]] getInst]
      if {[string match "${name}_clock_pad*" [$driver getName]]} {
        set cell [::delay_cell [expr {$mean - $skew - [dict get $earliest $net]}]]
        if {$cell eq ""} {
          set cell [lindex $::env(CTS_DELAY_CELLS) end-1]
        }
        set driver_cell [get_cells [$driver getName]]
        set input [get_pins -of_objects $driver_cell -filter "direction == input"]
        unset_dont_touch $driver_cell
        set pad [insert_buffer -buffer_cell $cell -load_pins $input \
          -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed]
        set_dont_touch $driver_cell
      } else {
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins $group \
          -buffer_name ${name}_clock_pad -net_name ${name}_clock_padded]
      }
      set_dont_touch $pad
      incr pads
    }
    estimate_parasitics -placement
  }
  puts "$name registers: $pads cells in front of them in [expr {$round - 1}] rounds"
}

::pad_early_registers $ungated_pins $::env(CTS_PORT_SKEW) always_running $gated_pins $pad_rounds $leaf_pad_cell

set main_pins [all_registers -clock $main_clock -clock_pins]

# Port budgets count from the mean arrival of all registers, so the
# port registers among them are held to that mean as well. Inputs
# reach every register through reset, scan enable and test mode, so
# only registers whose D pin an input reaches count as port registers
# here, with those that start a path to an output.
set port_registers [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  if {[sta::object_type $pin] eq "Pin" && [get_property $pin lib_pin_name] eq "D"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

set port_pins {}
foreach pin $ungated_pins {
  if {[dict exists $port_registers [get_full_name [get_cells -of_objects [::sta_pin $pin]]]]} {
    lappend port_pins $pin
  }
}
::pad_early_registers $port_pins $::env(CTS_PORT_SKEW) port $main_pins $pad_rounds $leaf_pad_cell

# ==================================================================
# SRAM clock pins on register leaves
# ==================================================================

# Each SRAM gets a leaf of its own, a strong cell beside the driver of
# the nearest leaf that clocks registers from the same root, on that
# driver's parent net. The SRAM is then clocked with those registers.
# Joining the leaf itself put up to 450 um of wire on a small leaf
# driver and took the clock slew at its registers near the limit.
set handle [open $::env(REPORTS_DIR)/cts_sram_clocks.rpt w]
puts $handle [format "%-24s %-32s %-16s %10s" sram parent_net cell distance_um]

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name gate_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [::box_centre [$iterm getBBox]] pin_x pin_y

  # A macro behind a gate of its own hangs on the gate's output, which
  # is placed beside the macro's clock pin.
  if {$gate_name ne ""} {
    set gate_net [[::inst_output [$block findInst $gate_name]] getNet]
    $iterm connect $gate_net
    lassign [::box_centre [[$block findInst $gate_name] getBBox]] x y
    puts $handle [format "%-24s %-32s %-16s %10.1f" $inst_name [$gate_net getName] gate \
      [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / [$block getDefUnits]}]]
    continue
  }

  # Leaf nets under the root, through buffers and inverters only
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach load [::net_loads $net] {
      if {[dict exists $register_pins $load]} {
        set drives_registers 1
      } elseif {[::clock_cell_kind [[$load getInst] getMaster]] eq "buffer"} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set driver [::net_driver $net]
    if {$drives_registers && $driver ne "NULL" && [::clock_cell_kind [[$driver getInst] getMaster]] eq "buffer"} {
      lassign [::box_centre [[$driver getInst] getBBox]] x y
      lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $driver]
    }
  }
  if {![llength $leaves]} {
    error "cts_repair: no register leaf under $root_name for $inst_name"
  }

  # Nearest leaf whose parent net has a free load
  set parent "NULL"
  foreach candidate [lsort -integer -index 0 $leaves] {
    lassign $candidate distance leaf driver
    foreach driver_iterm [[$driver getInst] getITerms] {
      if {[$driver_iterm isInputSignal]} {
        set parent [$driver_iterm getNet]
      }
    }
    if {$parent ne "NULL" && [llength [::net_loads $parent]] < $fanout_limit} {
      break
    }
    set parent "NULL"
  }
  if {$parent eq "NULL"} {
    error "cts_repair: no register leaf under $root_name has room for $inst_name"
  }

  # An inverting leaf driver needs an inverter, to keep the clock's sense.
  set driver_cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
  set cell_name [expr {[get_property $driver_cell is_inverter] ? $::env(CLOCK_TREE_INVERTER) : $::env(CLOCK_TREE_BUFFER)}]

  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] "${inst_name}_clock_driver"]
  set cell_net [odb::dbNet_create $block "${inst_name}_clock"]
  $cell_net setSigType CLOCK
  foreach cell_iterm [$cell getITerms] {
    if {[$cell_iterm isInputSignal]} {
      $cell_iterm connect $parent
    } elseif {[$cell_iterm isOutputSignal]} {
      $cell_iterm connect $cell_net
    }
  }
  $cell setLocation {*}[[$driver getInst] getLocation]
  $cell setPlacementStatus PLACED
  $iterm connect $cell_net

  puts $handle [format "%-24s %-32s %-16s %10.1f" $inst_name [$parent getName] $cell_name \
    [expr {double($distance) / [$block getDefUnits]}]]
}
close $handle

# ==================================================================
# Trees for small clocks
# ==================================================================

# The tree builder may leave a clock of a few registers unbuffered, so
# a port or clock mux still drives register pins. One buffer is put
# after such a driver, which gives the clock a tree of its own.
set tree_buffer $::env(CLOCK_TREE_BUFFER)
set small_trees 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set pending {}
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend pending [$port getNet]
    }
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set register_loads 0
      foreach load [::net_loads $net] {
        if {[dict exists $register_pins $load]} {
          incr register_loads
        } elseif {[::clock_cell_kind [[$load getInst] getMaster]] eq "other" &&
                  ![[[$load getInst] getMaster] isBlock]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
      if {$register_loads > 0} {
        insert_buffer -net [$net getName] -buffer_cell $tree_buffer \
          -buffer_name [get_name $clock]_tree_buffer -net_name [get_name $clock]_tree
        incr small_trees
      }
    }
  }
}
puts "Small clock trees: $small_trees"

# ==================================================================
# Constraints with the built tree
# ==================================================================

# Port budgets count from the mean clock arrival at the registers once
# the tree is built, so the constraints are read again.
set ::clock_tree_built 1
foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]

# ==================================================================
# Repair at both corners
# ==================================================================

# Port buffers stay as they are: setup repair once merged the buffer of
# cand_valid into the gate behind it, which left the port on logic.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match "sg13g2_buf_*" [$master getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr port_buffers
    }
  }
}
puts "cts_repair: $port_buffers port buffers kept"

# The sample, candidate and vrd_ready inputs are left out of both hold
# repairs here and repaired on the global routes alone: the estimate of
# placement timed them up to 0.155 ns short, and the delay cells put on
# them kept about 0.19 ns of slack once routed, switching with the
# stream in idle.
set routed_hold_ports [get_ports $::env(CTS_ROUTED_HOLD_PORTS)]

estimate_parasitics -placement
set_false_path -hold -from $routed_hold_ports
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
unset_path_exceptions -hold -from $routed_hold_ports

# ==================================================================
# Hold in scan shift
# ==================================================================

# In scan shift the clock mux gives clk to the ring registers, so the
# paths between the two domains, crossings in operation, become hold
# checks of one clock, and the ring ports count from the mean of clk.
# The trunk does not wait for the gates behind the mux, so these paths
# are repaired here under the shift constraints. The constraints after
# the tree are then read again, which restores every functional one.
foreach file $::env(SHIFT_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]

# The ring registers take clk from the root through the mux, ahead of
# every gate, and reached them 1.5 ns before the mean arrival of clk in
# shift. Pads on the mux's clk input, which only shift uses, bring them
# to within CTS_SHIFT_SKEW (ns) of the mean. The pads still switch in
# every functional cycle, so the longest delay cells that fit come
# first: six buffers of 0.1 ns took 0.024 mW in idle at 160 MHz.
lassign [lindex $::test_clock_mux_pins 0] mux_name mux_pin_name
set mux_pin [::sta_pin [[$block findInst $mux_name] findITerm $mux_pin_name]]
set ring_pins [::registers_below [[::inst_output [$block findInst $mux_name]] getNet] $register_pins]
set shift_pads 0
for {set round 1} {$round <= $pad_rounds} {incr round} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e9} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set ring_arrivals {}
  foreach pin $ring_pins {
    set arrival [::clock_arrival $pin]
    if {$arrival ne ""} {
      lappend ring_arrivals $arrival
    }
  }
  if {![llength $ring_arrivals]} {
    error "cts_repair: no clock reaches the ring registers in shift"
  }
  set earliest [tcl::mathfunc::min {*}$ring_arrivals]
  if {$round == 1} {
    puts [format "Shift clock: ring registers from %.3f ns, mean %.3f ns" $earliest $mean]
  }
  if {$earliest >= $mean - $::env(CTS_SHIFT_SKEW)} {
    break
  }
  set cell [::delay_cell [expr {$mean - $::env(CTS_SHIFT_SKEW) - $earliest}]]
  if {$cell eq ""} {
    set cell $pad_cell
  }
  set pad [insert_buffer -buffer_cell $cell -load_pins $mux_pin \
    -buffer_name test_clock_pad -net_name test_clock_padded]
  set_dont_touch $pad
  incr shift_pads
  estimate_parasitics -placement
}
puts [format "Shift clock: %d buffers on the mux's clk input, ring registers from %.3f ns, mean %.3f ns" \
  $shift_pads $earliest $mean]

# Ring inputs with the wider hold margin
set_input_delay {*}[at_mean_arrival $main_clock_name] -min -$::env(CTS_SHIFT_PORT_MARGIN) \
  [get_ports $::env(CTS_SHIFT_PORTS)]
set_false_path -hold -from $routed_hold_ports
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  {*}$::env(HOLD_REPAIR_ARGS) -verbose
unset_path_exceptions -hold -from $routed_hold_ports

foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

::write_stage_summary cts
