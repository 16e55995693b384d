# ------------------------------------------------------------------
# handoff_check_netlist.tcl
# Final netlist linked against the kit's Liberty
# ------------------------------------------------------------------

# Any FAIL, or a part that cannot run, gives exit code 1.

set passed 0
set failed 0

proc report {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "handoff_check_netlist: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

foreach variable {HANDOFF_KIT_LIBERTY HANDOFF_NETLIST HANDOFF_DESIGN HANDOFF_FILL_CELLS HANDOFF_PORT_LIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    report 0 settings "$variable is not set"
    finish
  }
}

# ==================================================================
# Link
# ==================================================================

if {[catch {
  foreach library $::env(HANDOFF_KIT_LIBERTY) {
    read_liberty $library
  }
} message]} {
  report 0 liberty "could not read the kit's Liberty: $message"
  finish
}

# The linker makes a black box of a cell that no library holds, with a
# warning only, so every instance is looked up below.
if {[catch {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
} message]} {
  report 0 link "could not link $::env(HANDOFF_NETLIST): $message"
  finish
}

set instances [get_cells -hierarchical *]
set unlinked {}
set fill {}
foreach instance $instances {
  set cell [get_property $instance ref_name]
  if {![llength [get_lib_cells -quiet */$cell]]} {
    lappend unlinked "[get_full_name $instance] ($cell)"
  }
  if {$cell in $::env(HANDOFF_FILL_CELLS)} {
    lappend fill [get_full_name $instance]
  }
}
report [expr {[llength $instances] > 0 && ![llength $unlinked]}] link \
  "[llength $instances] instances, [llength $unlinked] without a Liberty cell[expr {[llength $unlinked] ? ", first [lindex $unlinked 0]" : ""}]"
report [expr {![llength $fill]}] "fill cells" "[llength $fill] fill instances"

# ==================================================================
# Ports
# ==================================================================

if {[catch {open $::env(HANDOFF_PORT_LIST)} handle]} {
  report 0 ports "no port list: $handle"
  finish
}
set layout_ports [dict create]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    report 0 ports "unreadable line in $::env(HANDOFF_PORT_LIST): $line"
    finish
  }
  dict set layout_ports {*}$line
}
close $handle

set directions {INPUT input OUTPUT output INOUT bidirect}
set matched 0
set netlist_ports [dict create]
foreach port [get_ports *] {
  dict set netlist_ports [get_full_name $port] [get_property $port direction]
}
dict for {name direction} $layout_ports {
  if {![dict exists $netlist_ports $name]} {
    report 0 "port $name" "missing"
  } elseif {[dict get $netlist_ports $name] ne [dict get $directions $direction]} {
    report 0 "port $name" "[dict get $netlist_ports $name], DEF $direction"
  } else {
    incr matched
  }
}
dict for {name direction} $netlist_ports {
  if {![dict exists $layout_ports $name]} {
    report 0 "port $name" "not a pin of the DEF"
  }
}
report [expr {$matched == [dict size $layout_ports]}] ports \
  "$matched of [dict size $layout_ports] signal pins with the DEF's direction"

finish
