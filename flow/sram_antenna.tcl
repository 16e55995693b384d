# ------------------------------------------------------------------
# sram_antenna.tcl
# Antenna diodes at the SRAM data and control inputs
# ------------------------------------------------------------------

# The router's own antenna check passed a Metal2 net into an SRAM address
# pin that sign-off's check found at a ratio of 302 against 200, because
# the macro's small gate area is counted differently. Every driven signal
# input of a macro therefore gets a diode beside it before routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(SRAM_ANTENNA_CELL)]
if {$diode_master eq "NULL"} {
  error "sram_antenna: no cell $::env(SRAM_ANTENNA_CELL)"
}

set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Constant inputs carry no long wire from logic, and clock nets are
    # of type CLOCK once the tree is built
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set name [[[$other getInst] getMaster] getName]
        if {![string match *tie* $name]} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      continue
    }

    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "sram_antenna_$diodes"]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}

global_connect
detailed_placement
check_placement
puts "SRAM antenna diodes: $diodes inserted"
