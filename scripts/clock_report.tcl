# ------------------------------------------------------------------
# clock_report.tcl
# Clock skew and insertion delay at one corner
# ------------------------------------------------------------------

# Every register and macro clock pin must be reached by a clock with a
# readable arrival. Anything else stops the report with an error.

set corner $::env(CLOCK_REPORT_CORNER)
set design $::env(CLOCK_REPORT_DESIGN)

# ==================================================================
# Design at one corner
# ==================================================================

define_corners $corner
foreach library $::env(CLOCK_REPORT_LIBERTY) {
  read_liberty -corner $corner $library
}

if {[file extension $design] eq ".def"} {
  foreach lef $::env(CLOCK_REPORT_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
# The constraints count port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(CLOCK_REPORT_RC)
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ==================================================================
# Arrivals by clock
# ==================================================================

set block [ord::get_db_block]
set latencies [dict create]
set spare_flops 0

proc ::tied_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set macro_pins {}
set unclocked {}

foreach pin [all_registers -clock_pins] {
  set name  [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set macro [[[$iterm getInst] getMaster] isBlock]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]

  if {[$iterm getNet] eq "NULL" || ![llength $clocks] || ![string is double -strict $arrival]} {
    # An unused spare flop's clock pin is on a tie cell of its cluster.
    if {[string match "$::env(SPARE_PREFIX)_*" [[$iterm getInst] getName]] && [::tied_pin $iterm]} {
      incr spare_flops
      continue
    }
    lappend unclocked $name
    continue
  }
  foreach clock $clocks {
    dict lappend latencies [get_name $clock] $arrival
  }
  if {$macro} {
    lappend macro_pins [list $name [get_name [lindex $clocks 0]] $arrival]
  }
}

if {[llength $unclocked]} {
  error "clock_report: [llength $unclocked] clock pins without a clock, first [lindex $unclocked 0]"
}
if {![dict size $latencies]} {
  error "clock_report: no register clock pin found"
}

# ==================================================================
# Report
# ==================================================================

set handle [open $::env(CLOCK_REPORT_OUT) a]
puts $handle "Corner $corner, [file tail $design], [expr {$spef eq "" ? "estimated" : "extracted"}] parasitics"
puts $handle "Spare flops with a tied clock pin, not counted: $spare_flops"
puts $handle ""
puts $handle [format "%-12s %8s %10s %10s %10s %10s" clock pins min_ns mean_ns max_ns skew_ns]

set means [dict create]
dict for {clock values} $latencies {
  set sorted [lsort -real $values]
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  puts $handle [format "%-12s %8d %10.3f %10.3f %10.3f %10.3f" $clock [llength $values] $low $mean $high [expr {$high - $low}]]
}

puts $handle ""
puts $handle [format "%-36s %-12s %10s %12s" "macro clock pin" clock latency_ns from_mean_ns]
foreach entry $macro_pins {
  lassign $entry name clock arrival
  puts $handle [format "%-36s %-12s %10.3f %12.3f" $name $clock $arrival [expr {$arrival - [dict get $means $clock]}]]
}
puts $handle ""
close $handle
