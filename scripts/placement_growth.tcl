# ------------------------------------------------------------------
# placement_growth.tcl
# Standard-cell area of a layout for the growth in placement
# ------------------------------------------------------------------

# On the synthesized layout the flops count at the size of their scan
# twins, as the outline counts them. On the placed layout the spare
# clusters and the revision's other-level ties are left out, because
# the outline adds them apart, and so are fill cells.

source [file join [file dirname [info script]] .. flow outline.tcl]

read_db $::env(GROWTH_LAYOUT)
set block [ord::get_db_block]

if {$::env(GROWTH_STAGE) eq "netlist"} {
  set areas [outline::netlist_areas $block]
  puts [format "placement_growth: netlist %d %.1f" [dict get $areas cells] [dict get $areas cell_area]]
  exit
}

set cells 0
set area 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set name [$inst getName]
  if {[string match $::env(SPARE_PREFIX)_* $name] || [string match revision_alt_* $name]} {
    incr spares
    set spare_area [expr {$spare_area + [outline::master_area $master]}]
    continue
  }
  incr cells
  set area [expr {$area + [outline::master_area $master]}]
}
puts [format "placement_growth: placed %d %.1f %d %.1f" $cells $area $spares $spare_area]
