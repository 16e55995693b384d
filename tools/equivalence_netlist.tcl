# ------------------------------------------------------------------
# equivalence_netlist.tcl
# Placed netlist and its copy without scan outputs
# ------------------------------------------------------------------

read_db $::env(EQUIV_DATABASE)
write_verilog $::env(EQUIV_NETLIST)

# The RTL ties the scan outputs to zero and the layout drives them from
# the chains, so the equivalence job compares the design without them.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match $::env(EQUIV_REMOVED_PORTS) [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "equivalence_netlist: no port matches $::env(EQUIV_REMOVED_PORTS)"
}
write_verilog $::env(EQUIV_NETLIST_COPY)
puts "equivalence_netlist: $removed ports removed from the copy"
