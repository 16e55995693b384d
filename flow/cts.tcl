# ------------------------------------------------------------------
# cts.tcl
# Clock gates and SRAM clock pins before the tree
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ==================================================================
# Clock gates beside their registers
# ==================================================================

# The placer puts a gate next to its enable logic, which can be a
# millimetre from the registers it clocks. Each gate is moved to the
# mean position of its loads, so that its subtree starts among them.
# The enable path grows, and the repair after the tree takes that up.
# A gate that clocks other gates (a lane gate) is moved after them, so
# that it lands at the centre of their new places.
set leaf_gates {}
set parent_gates {}
foreach gate [get_cells -filter is_clock_gate==1] {
  set inst [sta::sta_to_db_inst $gate]
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set drives_gates 0
  foreach iterm [[$output getNet] getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {[$iterm isInputSignal] && $cell ne "" && [get_property $cell is_clock_gate]} {
      set drives_gates 1
    }
  }
  if {$drives_gates} {
    lappend parent_gates [list $inst $output]
  } else {
    lappend leaf_gates [list $inst $output]
  }
}

set moved 0
foreach entry [concat $leaf_gates $parent_gates] {
  lassign $entry inst output

  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }

  set box [$inst getBBox]
  set x [expr {$sum_x / $loads - [$box getDX] / 2}]
  set y [expr {$sum_y / $loads - [$box getDY] / 2}]
  $inst setLocation $x $y
  incr moved
}

detailed_placement
puts "Clock gates: $moved moved beside their registers, [llength $parent_gates] of them beside the gates they clock"

# ==================================================================
# SRAM clock pins off the tree
# ==================================================================

# The tree builder would give the SRAMs a macro tree of their own,
# balanced apart from the registers, so their clock pins are taken off
# here and hung on a register leaf of the built tree afterwards.
set ::sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  if {![[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
  $iterm disconnect
}

if {![llength $::sram_clock_pins]} {
  error "cts: no SRAM clock pin found"
}
puts "SRAM clock pins: [llength $::sram_clock_pins] taken off the tree"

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
