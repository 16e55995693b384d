# ------------------------------------------------------------------
# gate_netlist.tcl
# Netlist of a layout database for gate-level checks
# ------------------------------------------------------------------

read_db $::env(CHECK_LAYOUT)

# Fill, decap and tap cells have no signal pins and no part in logic
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(CHECK_NETLIST)
