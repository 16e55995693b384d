# ------------------------------------------------------------------
# bypass_clock_gates.tcl
# Layout with every clock gate bypassed
# ------------------------------------------------------------------

read_db $::env(BYPASS_LAYOUT)
foreach liberty $::env(POWER_LIBERTY) { read_liberty $liberty }

set block [ord::get_db_block]
set bypassed 0

# Every load of a gated clock moves to the net on the gate's clock input.
foreach cell [get_cells *] {
  set master [get_property $cell liberty_cell]
  if {$master eq "" || ![get_property $master is_clock_gate]} continue

  set clock_pin  [get_pins -of_objects $cell -filter "is_clock == 1"]
  set output_pin [get_pins -of_objects $cell -filter "direction == output"]
  set clock_net  [$block findNet [get_full_name [get_nets -of_objects $clock_pin]]]
  set gated_net  [$block findNet [get_full_name [get_nets -of_objects $output_pin]]]
  set instance   [$block findInst [get_full_name $cell]]

  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $instance} continue
    $iterm disconnect
    $iterm connect $clock_net
  }
  incr bypassed
}

puts "bypass_clock_gates: $bypassed clock gates bypassed"
if {$bypassed == 0} { exit 1 }
write_db $::env(BYPASS_OUTPUT)
