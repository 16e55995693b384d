# ------------------------------------------------------------------
# power_workloads.tcl
# Standard-cell power of the workloads against full load
# ------------------------------------------------------------------

set idle_limit_pct      15.0
set two_lanes_limit_pct 40.0
set annotated_min_pct   95.0
set clock_slack_pct     1.0

# Power targets of each workload in mW, all cells and SRAMs together
# (POWER_TARGETS, "workload mW ..."); a workload without one is judged
# only by its share of full load.
set power_targets [expr {[info exists ::env(POWER_TARGETS)] ? $::env(POWER_TARGETS) : ""}]
if {[llength $power_targets] % 2 != 0} {
  puts "FAIL targets: POWER_TARGETS is not a list of workloads and mW: $power_targets"
  exit 1
}

# Design scope in the activity files
set activity_scope {power_window u_bench dut}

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
  puts "power_workloads: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# ==================================================================
# Inputs
# ==================================================================

set workloads {idle two_lanes full}
set activity_files [dict create \
  idle      $::env(POWER_IDLE) \
  two_lanes $::env(POWER_TWO_LANES) \
  full      $::env(POWER_FULL)]

set layout $::env(POWER_LAYOUT)
set spef   $::env(POWER_SPEF)
set inputs [list $layout $::env(POWER_SDC) {*}$::env(POWER_LIBERTY)]
if {$spef ne ""} { lappend inputs $spef } else { lappend inputs $::env(POWER_RC) }
foreach path $inputs {
  if {![file exists $path]} {
    check "inputs" 0 "missing $path"
    finish
  }
}

# ==================================================================
# Layout, libraries and constraints
# ==================================================================

read_db $layout
foreach liberty $::env(POWER_LIBERTY) { read_liberty $liberty }
read_sdc $::env(POWER_SDC)

if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: extracted, $spef"
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}

# The clock with the most registers sets the pace of every workload.
set main_clock ""
set main_registers 0
foreach clock [all_clocks] {
  set count [llength [all_registers -clock $clock -cells]]
  if {$count > $main_registers} {
    set main_clock $clock
    set main_registers $count
  }
}
set clock_name   [get_name $main_clock]
set clock_period [get_property $main_clock period]
set clock_port   [get_name [lindex [get_property $main_clock sources] 0]]
puts "main clock: $clock_name at $clock_period ns, $main_registers registers, port $clock_port"

# ==================================================================
# Activity
# ==================================================================

# The simulator writes activity by net. Every pin of a net gets the
# net's toggle density and duty, so that the annotation does not depend
# on how the simulator names the pins of cell instances.
proc read_activity {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle

  set scale ""
  set duration ""
  set scope {}
  set nets [dict create]
  set unparsed 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line]} continue
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)$} $line -> number unit]} {
      set scale [expr {$number * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend scope $name
    } elseif {$line eq "(NET"} {
      lappend scope NET
    } elseif {$line eq ")" || $line eq "))"} {
      set scope [lrange $scope 0 end-[string length $line]]
    } elseif {[regexp {^\((\S+)((?:\s+\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\))+)\)$} $line -> name fields]} {
      if {[lrange $scope 0 end-1] ne $::activity_scope || [lindex $scope end] ne "NET"} continue
      set values [dict create]
      foreach {- key value} [regexp -all -inline {\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)} $fields] {
        dict set values $key $value
      }
      dict set nets [string map {\\ {}} $name] $values
    } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|DIVIDER|DATE|VENDOR)\M} $line]} {
    } else {
      incr unparsed
      if {$unparsed <= 3} { puts "unparsed: $line" }
    }
  }
  return [list $scale $duration $nets $unparsed]
}

set annotated_pins {}

proc annotate {workload path} {
  global annotated_pins clock_port clock_period clock_slack_pct

  if {![file exists $path]} {
    check "$workload activity" 0 "missing $path"
    return 0
  }
  lassign [read_activity $path] scale duration nets unparsed
  if {$unparsed > 0 || $scale eq "" || $duration eq "" || $duration == 0 || [dict size $nets] == 0} {
    check "$workload activity" 0 "$path: $unparsed unparsed lines, [dict size $nets] nets, duration '$duration'"
    return 0
  }
  set window_ns [expr {$duration * $scale}]

  if {[llength $annotated_pins]} { unset_power_activity -pins $annotated_pins }
  set annotated_pins {}

  # Nets of equal activity are annotated together.
  set groups [dict create]
  set unknown 0
  set missing 0
  dict for {name values} $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      incr missing
      if {$missing <= 3} { puts "$workload: net $name of the activity is not in the layout" }
      continue
    }
    if {[dict exists $values TX] && [dict get $values TX] > 0} { incr unknown }
    set density [expr {[dict get $values TC] / $window_ns}]
    set duty [expr {double([dict get $values T1]) / $duration}]
    set pins [get_pins -quiet -of_objects $net]
    set port [get_ports -quiet $name]
    dict lappend groups [list $density $duty] {*}$pins
    if {$port ne "" && [get_property $port direction] eq "input"} {
      dict lappend groups [list $density $duty port] $port
    }
  }
  dict for {key pins} $groups {
    lassign $key density duty kind
    if {$kind eq "port"} {
      set_power_activity -input_ports $pins -density $density -duty $duty
    } else {
      set_power_activity -pins $pins -density $density -duty $duty
      lappend annotated_pins {*}$pins
    }
  }

  # Every pin of the layout counts, clock pins included.
  with_output_to_variable text { report_activity_annotation }
  set with_activity 0
  set without_activity 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      if {$source eq "unannotated"} { set without_activity $count } else { incr with_activity $count }
    }
  }
  set annotated_pct [expr {$with_activity + $without_activity > 0 ? 100.0 * $with_activity / ($with_activity + $without_activity) : 0.0}]
  check "$workload annotation" [expr {$annotated_pct >= $::annotated_min_pct && $missing == 0}] \
    [format "%.1f %% of pins, %d nets of the activity not in the layout" $annotated_pct $missing]

  # Crossing data registers have no reset, and SRAM outputs stay unknown
  # until a word is read, so such nets count as quiet.
  puts "$workload: $unknown nets unknown for part of the window, taken as quiet"

  # The clock must run at the constraint's period, two edges a period.
  if {![dict exists $nets $clock_port]} {
    check "$workload clock" 0 "no activity of $clock_port"
    return 0
  }
  set clock_toggles [dict get [dict get $nets $clock_port] TC]
  set clock_periods [expr {$window_ns / $clock_period}]
  set clock_error_pct [expr {100.0 * abs($clock_toggles / 2.0 - $clock_periods) / $clock_periods}]
  check "$workload clock" [expr {$clock_error_pct <= $clock_slack_pct}] \
    [format "%s toggled %d times in %.1f ns, %.2f %% from %.1f periods" \
       $clock_port $clock_toggles $window_ns $clock_error_pct $clock_periods]

  return [expr {$annotated_pct >= $::annotated_min_pct && $missing == 0 && $clock_error_pct <= $clock_slack_pct}]
}

# ==================================================================
# Breakdown by unit and group
# ==================================================================

# With POWER_BREAKDOWN set, each workload's power is also split by unit
# (the first level of the instance names) and by group: the clock
# network (clock buffers, gates and muxes from the clock ports to the
# register clock pins), registers, other logic, leakage of all cells,
# and the SRAM macros. Cells that no unit names, such as the buffers of
# timing repair and the clock tree, count as "top".

# Cells of the clock network, traced from every clock port, each with
# its clock level: the number of clock gates between the port and the
# cell's clock input. Registers reached by the network get their level
# too, in clock_register_levels.
proc clock_network_cells {} {
  set network [dict create]
  set ::clock_register_levels [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      foreach net [get_nets -quiet -of_objects $source] { lappend nets [list $net 0] }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_property $cell liberty_cell]
      if {$lib_cell eq ""} continue
      set master [get_property $lib_cell name]
      set port [get_property $pin lib_pin_name]
      set follow 0
      set next $level
      if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master] && $port eq "A"} { set follow 1 }
      if {[regexp {^sg13g2_s?lgcp} $master] && $port eq "CLK"} { set follow 1; set next [expr {$level + 1}] }
      if {[regexp {^sg13g2_mux2} $master] && $port in {A0 A1}} { set follow 1 }
      if {!$follow} {
        if {[get_property $lib_cell is_sequential] && ![get_property $cell is_macro]} {
          dict set ::clock_register_levels [get_full_name $cell] $level
        }
        continue
      }
      dict set network [get_full_name $cell] $level
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        foreach out_net [get_nets -quiet -of_objects $out] { lappend nets [list $out_net $next] }
      }
    }
  }
  return $network
}

# Kind of a clock network cell for the level table
proc clock_kind {cell} {
  set master [get_property [get_property $cell liberty_cell] name]
  set name [get_full_name $cell]
  if {[regexp {^sg13g2_s?lgcp} $master]} { return gates }
  if {[regexp {^sg13g2_mux2} $master]} { return muxes }
  if {[regexp {clock_(leaf_|gate_)?pad|clock_delay} $name]} { return pads }
  return buffers
}

proc getdef {dictionary key default} {
  if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
  return $default
}

proc unit_of {name} {
  set first [lindex [split [string map {\\ {}} $name] ./] 0]
  if {[regexp {^g_lane\[(\d+)\]$} $first -> lane]} { return "lane $lane" }
  switch -- $first {
    u_statistics    { return "statistics" }
    u_scheduler     { return "scheduler" }
    u_verdict_queue { return "verdict queue" }
    u_ring          { return "ring slave" }
    u_sample_port   { return "sample port" }
    u_broadcast     { return "broadcast" }
    default         { return "top" }
  }
}

set breakdown_file [expr {[info exists ::env(POWER_BREAKDOWN)] ? $::env(POWER_BREAKDOWN) : ""}]
set breakdown_cells {}
set level_cells {}
set breakdown_groups {clock registers logic leakage macro}
if {$breakdown_file ne ""} {
  set clock_cells [clock_network_cells]
  puts "breakdown: [dict size $clock_cells] cells in the clock network"
  foreach cell [get_cells *] {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell eq ""} continue
    set name [get_full_name $cell]
    if {[get_property $cell is_macro]} {
      set group macro
    } elseif {[dict exists $clock_cells $name]} {
      set group clock
      lappend level_cells [list $cell [dict get $clock_cells $name] [clock_kind $cell]]
    } elseif {[get_property $lib_cell is_sequential]} {
      set group registers
      if {[dict exists $::clock_register_levels $name]} {
        lappend level_cells [list $cell [dict get $::clock_register_levels $name] registers]
      }
    } else {
      set group logic
    }
    lappend breakdown_cells [list $cell [unit_of $name] $group]
  }
}

# $(workload) -> dict of unit -> dict of group -> mW
proc breakdown {} {
  global breakdown_cells breakdown_groups
  set table [dict create]
  foreach entry $breakdown_cells {
    lassign $entry cell unit group
    lassign [sta::instance_power $cell [sta::cmd_corner]] internal switching leakage total
    if {$group eq "macro"} {
      dict set table $unit macro [expr {[getdef [getdef $table $unit {}] macro 0.0] + 1e3 * $total}]
      continue
    }
    set row [getdef $table $unit {}]
    dict set row $group [expr {[getdef $row $group 0.0] + 1e3 * ($internal + $switching)}]
    dict set row leakage [expr {[getdef $row leakage 0.0] + 1e3 * $leakage}]
    dict set table $unit $row
  }
  return $table
}

# $(workload) -> dict of "level kind" -> {cells mW}, dynamic and
# leakage power of the clock network's cells and of the registers they
# clock, by clock level
proc level_breakdown {} {
  global level_cells
  set table [dict create]
  foreach entry $level_cells {
    lassign $entry cell level kind
    lassign [sta::instance_power $cell [sta::cmd_corner]] internal switching leakage total
    set key [list $level $kind]
    lassign [getdef $table $key {0 0.0}] count mw
    dict set table $key [list [expr {$count + 1}] [expr {$mw + 1e3 * $total}]]
  }
  return $table
}

set breakdown_tables [dict create]
set level_tables [dict create]

# ==================================================================
# Power of each workload
# ==================================================================

set figures [dict create]
foreach workload $workloads {
  if {![annotate $workload [dict get $activity_files $workload]]} continue

  with_output_to_variable text { report_power -digits 6 }
  puts $text
  set groups [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      dict set groups $group [expr {1e3 * $watts}]
    }
  }
  if {![dict exists $groups Total] || ![dict exists $groups Macro]} {
    check "$workload power" 0 "the power report has no Total or Macro line"
    continue
  }
  set total [dict get $groups Total]
  set macro [dict get $groups Macro]
  dict set figures $workload [list $total $macro [expr {$total - $macro}]]
  if {$breakdown_file ne ""} {
    dict set breakdown_tables $workload [breakdown]
    dict set level_tables $workload [level_breakdown]
  }
}

if {$breakdown_file ne ""} {
  set handle [open $breakdown_file w]
  puts $handle [format "%-10s %-14s %9s %9s %9s %9s %9s %9s" workload unit clock_mw registers_mw logic_mw leakage_mw cells_mw macro_mw]
  set units {}
  for {set lane 0} {$lane < 64} {incr lane} { lappend units "lane $lane" }
  lappend units statistics scheduler "verdict queue" "ring slave" "sample port" broadcast top
  foreach workload $workloads {
    if {![dict exists $breakdown_tables $workload]} continue
    set table [dict get $breakdown_tables $workload]
    set sums [dict create]
    foreach unit $units {
      if {![dict exists $table $unit]} continue
      set row [dict get $table $unit]
      set values {}
      set cells 0.0
      foreach group $breakdown_groups {
        set value [getdef $row $group 0.0]
        lappend values $value
        if {$group ne "macro"} { set cells [expr {$cells + $value}] }
        dict set sums $group [expr {[getdef $sums $group 0.0] + $value}]
      }
      lassign $values clock registers logic leakage macro
      puts $handle [format "%-10s %-14s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $workload [string map {" " _} $unit] \
        $clock $registers $logic $leakage $cells $macro]
    }
    set cells [expr {[dict get $sums clock] + [dict get $sums registers] + [dict get $sums logic] + [dict get $sums leakage]}]
    puts $handle [format "%-10s %-14s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $workload all \
      [dict get $sums clock] [dict get $sums registers] [dict get $sums logic] [dict get $sums leakage] $cells [dict get $sums macro]]
  }
  # Clock levels: level 0 runs always, level n is behind n clock gates.
  # A gate counts at the level of its clock input.
  puts $handle ""
  puts $handle [format "%-10s %5s %-10s %7s %9s" workload level kind cells mw]
  foreach workload $workloads {
    if {![dict exists $level_tables $workload]} continue
    set table [dict get $level_tables $workload]
    foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $table]]] {
      lassign [dict get $table $key] count mw
      puts $handle [format "%-10s %5d %-10s %7d %9.4f" $workload {*}$key $count $mw]
    }
  }
  close $handle
  puts "breakdown: written to $breakdown_file"
}

# ==================================================================
# Ratios to full load
# ==================================================================

set report [open $::env(POWER_REPORT) w]
set header [format "%-10s %10s %10s %10s %12s %10s" workload total_mw macro_mw cells_mw of_full_pct limit_pct]
puts $header
puts $report $header

set limits [dict create idle $idle_limit_pct two_lanes $two_lanes_limit_pct full 100.0]
set full_cells [expr {[dict exists $figures full] ? [lindex [dict get $figures full] 2] : 0.0}]
foreach workload $workloads {
  if {![dict exists $figures $workload]} {
    set line [format "%-10s %10s %10s %10s %12s %10.1f" $workload - - - - [dict get $limits $workload]]
  } else {
    lassign [dict get $figures $workload] total macro cells
    set share [expr {$full_cells > 0 ? 100.0 * $cells / $full_cells : "-"}]
    set line [format "%-10s %10.3f %10.3f %10.3f %12s %10.1f" $workload $total $macro $cells \
      [expr {$share eq "-" ? "-" : [format %.1f $share]}] [dict get $limits $workload]]
  }
  puts $line
  puts $report $line
}
close $report

if {$full_cells <= 0} {
  check "full load" 0 "no standard-cell power of full load, so no ratio can be formed"
} else {
  check "full load" 1 [format "%.3f mW of standard cells" $full_cells]
  foreach workload {idle two_lanes} {
    if {![dict exists $figures $workload]} {
      check "$workload ratio" 0 "no figure"
      continue
    }
    set share [expr {100.0 * [lindex [dict get $figures $workload] 2] / $full_cells}]
    set limit [dict get $limits $workload]
    check "$workload ratio" [expr {$share <= $limit}] [format "%.1f %% of full load, limit %.1f %%" $share $limit]
  }
}

foreach {workload target} $power_targets {
  if {![dict exists $figures $workload]} {
    check "$workload target" 0 "no figure, target $target mW"
    continue
  }
  set total [lindex [dict get $figures $workload] 0]
  check "$workload target" [expr {$total <= $target}] [format "%.3f mW, target %.3f mW" $total $target]
}

finish
