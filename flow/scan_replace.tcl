# ------------------------------------------------------------------
# scan_replace.tcl
# Swap every flop for its scan twin
# ------------------------------------------------------------------

# The flow's own scan insertion crashes once the grid exists on this
# kit, so the flops are swapped here, before the grid is built. The
# scan inputs stay open until the chains are stitched after the first
# global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_PAIRS) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain [$db findMaster $scan]
}

# The twins have two more pins, so each flop is made anew under its own
# name, with the same connections.
proc ::scan_swap {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$twin findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_replace: [$master getName] has no pin $pin"
    }
    $iterm connect $net
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $name]} {
    ::scan_swap $block $inst [dict get $scan_twin $name]
    incr swapped
  }
}

puts "Scan replace: $swapped flops swapped for their scan twins"
