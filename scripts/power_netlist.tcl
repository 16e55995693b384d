# ------------------------------------------------------------------
# power_netlist.tcl
# Gate-level netlist of the layout for activity runs
# ------------------------------------------------------------------

set layout  $::env(POWER_LAYOUT)
set netlist $::env(POWER_NETLIST)

if {![file exists $layout]} {
  puts "power_netlist: missing $layout"
  exit 1
}

read_db $layout
write_verilog $netlist
