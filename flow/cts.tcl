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
set moved 0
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
puts "Clock gates: $moved moved beside their registers"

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
