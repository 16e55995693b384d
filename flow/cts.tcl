# ------------------------------------------------------------------
# cts.tcl
# Clock gates and SRAM clock pins before the tree
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Kind of a cell on a clock path: gate, register, macro or pass (a
# buffer, inverter or mux that the clock goes through)
proc ::clock_path_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    return other
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  return pass
}

proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock with the most registers
set main_clock ""
set main_count -1
foreach clock [all_clocks] {
  set count [llength [all_registers -clock $clock -clock_pins]]
  if {$count > $main_count} {
    set main_clock $clock
    set main_count $count
  }
}
set clock_ports [lmap source [get_property $main_clock sources] {get_full_name $source}]
set main_net [[$block findBTerm [lindex $clock_ports 0]] getNet]

# ==================================================================
# Clock gates by depth
# ==================================================================

# Depth of each gate: the number of gates between a clock port and its
# clock input, traced through buffers, inverters and the clock mux
set gate_depth [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend pending [list [$port getNet] 0]
    }
  }
}
set seen [dict create]
while {[llength $pending]} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [::clock_path_kind $inst]
    if {$kind eq "gate"} {
      if {[dict exists $gate_depth $inst] || [::output_net $inst] eq "NULL"} {
        continue
      }
      dict set gate_depth $inst $depth
      lappend pending [list [::output_net $inst] [expr {$depth + 1}]]
    } elseif {$kind eq "pass" && [::output_net $inst] ne "NULL"} {
      lappend pending [list [::output_net $inst] $depth]
    }
  }
}

# ==================================================================
# Clock gates beside their loads
# ==================================================================

# The placer puts a gate next to its enable logic, which can be a
# millimetre from the registers it clocks. Each gate is moved to the
# mean position of its load pins, deepest gates first, so that a gate
# that clocks other gates lands at the centre of their new places. The
# enable path grows, and the repair after the tree takes that up.
# A gate that clocks an SRAM is put beside the macro's clock pin, where
# the macro pin will hang on the gate's own net.
set moved 0
set beside_macros 0
set by_depth {}
dict for {inst depth} $gate_depth {
  lappend by_depth [list $inst $depth]
}
foreach entry [lsort -integer -decreasing -index 1 $by_depth] {
  set inst [lindex $entry 0]
  set sum_x 0
  set sum_y 0
  set loads 0
  set macro_pin "NULL"
  foreach iterm [[::output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
    if {[::clock_path_kind [$iterm getInst]] eq "macro"} {
      set macro_pin $iterm
    }
  }
  if {$loads == 0} {
    continue
  }
  if {$macro_pin ne "NULL"} {
    set box [$macro_pin getBBox]
    set sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads 1
    incr beside_macros
  }

  set box [$inst getBBox]
  set x [expr {$sum_x / $loads - [$box getDX] / 2}]
  set y [expr {$sum_y / $loads - [$box getDY] / 2}]
  $inst setLocation $x $y
  incr moved
}

detailed_placement
puts [format "Clock gates: %d moved beside their loads, %d levels deep, %d of them beside an SRAM clock pin" \
  $moved [expr {[tcl::mathfunc::max {*}[dict values $gate_depth]] + 1}] $beside_macros]

# ==================================================================
# SRAM clock pins off the tree
# ==================================================================

# The tree builder would give the SRAMs a macro tree of their own,
# balanced apart from the registers, so their clock pins are taken off
# here. A pin on the trunk is hung on a register leaf of the built tree
# afterwards, and one driven by a gate goes back on that gate's output.
set ::sram_clock_pins {}
set gated_srams 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  set net   [$iterm getNet]
  if {![[$inst getMaster] isBlock] || $net eq "NULL"} {
    continue
  }
  set gate ""
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [::clock_path_kind [$driver getInst]] eq "gate"} {
      set gate [[$driver getInst] getName]
      incr gated_srams
    }
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $gate]
  $iterm disconnect
}

if {![llength $::sram_clock_pins]} {
  error "cts: no SRAM clock pin found"
}
puts "SRAM clock pins: [llength $::sram_clock_pins] taken off the tree, $gated_srams of them behind a gate"

# ==================================================================
# Test clock mux off the tree
# ==================================================================

# In scan shift the ring registers take clk through the test clock mux.
# The ring clock's own input stays on, so the ring tree is built below
# the mux as before.
# Hung on a trunk leaf, they saw clk about 1.2 ns after the mean arrival,
# and hold from scan_en and the compute registers failed at the slow
# corner. The mux's clk input is taken off here and joined to the clock
# port after the tree, so the ring tree starts from the root.
set ::test_clock_mux_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm S] eq "NULL" || [$master findMTerm X] eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        lappend ::test_clock_mux_pins [list [$inst getName] [[$iterm getMTerm] getName] [$bterm getName]]
      }
    }
  }
}
foreach entry $::test_clock_mux_pins {
  lassign $entry inst_name pin_name port_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
if {[llength $::test_clock_mux_pins] != 1} {
  error "cts: expected one test clock mux input on [get_name $main_clock], found [llength $::test_clock_mux_pins]"
}
puts "Test clock mux: input on [get_name $main_clock] taken off the tree"

# ==================================================================
# Always-running registers on a tree of their own
# ==================================================================

# The registers on the clock port's net run in every cycle and see the
# clock a gate and its subtree earlier than the gated ones. They are put
# behind one buffer at their centre, so that the tree builder gives them
# a tree of their own below it. After the tree, delay is added once at
# this buffer rather than at every leaf.
set always_running {}
set sum_x 0
set sum_y 0
foreach iterm [$main_net getITerms] {
  if {[$iterm isInputSignal] && [::clock_path_kind [$iterm getInst]] eq "register"} {
    lappend always_running [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {![llength $always_running]} {
  error "cts: no register on the net of [get_name $main_clock]"
}
set dbu [$block getDefUnits]
set centre [list [expr {double($sum_x) / [llength $always_running] / $dbu}] \
                 [expr {double($sum_y) / [llength $always_running] / $dbu}]]
set root [insert_buffer -buffer_cell $::env(CLOCK_TREE_BUFFER) -load_pins $always_running -location $centre \
  -buffer_name always_running_root -net_name always_running_clock]
set ::always_running_root [get_full_name $root]
detailed_placement
puts [format "Always-running registers: %d behind %s at (%.0f, %.0f) um" \
  [llength $always_running] $::always_running_root {*}$centre]
