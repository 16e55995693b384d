# ------------------------------------------------------------------
# gated_flops.tcl
# Share of flops clocked through a clock gate
# ------------------------------------------------------------------

set gated_min_pct 85.0

set passed 0
set failed 0

proc check {name ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

proc finish {} {
  global passed failed
  puts "gated_flops: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

set layout $::env(GATED_FLOPS_LAYOUT)
foreach path [list $layout {*}$::env(POWER_LIBERTY)] {
  if {![file exists $path]} {
    check "inputs" 0 "missing $path"
    finish
  }
}

read_db $layout
foreach liberty $::env(POWER_LIBERTY) { read_liberty $liberty }

# ==================================================================
# Clock source of each net
# ==================================================================

# A clock net is followed back through buffers and inverters, which the
# clock tree adds, to the first other driver. The result is the kind of
# that driver: gate, port, undriven or the name of its cell.
set sources [dict create]

proc clock_source {net} {
  global sources
  set name [get_full_name $net]
  if {[dict exists $sources $name]} { return [dict get $sources $name] }

  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set kind [expr {[llength [get_ports -quiet $name]] ? "port" : "undriven"}]
  } else {
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell liberty_cell]
    if {$master eq ""} {
      set kind [get_property $cell ref_name]
    } elseif {[get_property $master is_clock_gate]} {
      set kind gate
    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set kind [clock_source [get_nets -of_objects $input]]
    } else {
      set kind [get_property $master name]
    }
  }
  dict set sources $name $kind
  return $kind
}

# ==================================================================
# Flops
# ==================================================================

# Macros have clock-to-output arcs too, so registers are kept only where
# they are standard cells.
set kinds [dict create]
set ungated_units [dict create]
set flops 0
set gated 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  incr flops

  set net [get_nets -quiet -of_objects $pin]
  set kind [expr {$net eq "" ? "unconnected" : [clock_source $net]}]
  # Spare flops count as ungated flops, under a name of their own
  set spare [string match "$::env(SPARE_PREFIX)_*" [get_full_name $cell]]
  if {$spare} {
    set kind "spare ($kind)"
  }
  dict incr kinds $kind
  if {$kind eq "gate"} {
    incr gated
  } elseif {$spare} {
    dict incr ungated_units spares
  } else {
    regexp {^([^/.]+(?:\[\d+\])?)} [get_full_name $cell] -> unit
    dict incr ungated_units $unit
  }
}

puts [format "%-24s %8s" "clock source" flops]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "%-24s %8d" $kind [dict get $kinds $kind]]
}
puts [format "%-24s %8s" "unit, ungated" flops]
foreach unit [lsort -dictionary [dict keys $ungated_units]] {
  puts [format "%-24s %8d" $unit [dict get $ungated_units $unit]]
}

if {$flops == 0} {
  check "gated flop share" 0 "no flops found"
} else {
  set share [expr {100.0 * $gated / $flops}]
  check "gated flop share" [expr {$share >= $gated_min_pct}] \
    [format "%d of %d flops behind clock gates (%.1f %%), limit %.1f %%" $gated $flops $share $gated_min_pct]
}

finish
