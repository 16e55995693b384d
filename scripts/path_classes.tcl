# ------------------------------------------------------------------
# path_classes.tcl
# Worst setup path of each path class at one corner
# ------------------------------------------------------------------

# Every path end of the compute and ring clocks goes to the first class
# that matches it, and each class gives its worst slack, its number of
# ends and its worst path in full. An end that no class takes, or a
# class that matches nothing, is reported, and a design without paths
# stops the report with an error.

set corner $::env(PATH_CLASSES_CORNER)
set design $::env(PATH_CLASSES_DESIGN)
set report $::env(PATH_CLASSES_OUT)

# ==================================================================
# Design at one corner
# ==================================================================

define_corners $corner
foreach library $::env(PATH_CLASSES_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $design

# Before the tree the clocks are ideal, and the port budgets count from
# the clock's edge.
set ideal [expr {[info exists ::env(PATH_CLASSES_IDEAL)] && $::env(PATH_CLASSES_IDEAL)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(PATH_CLASSES_SDC)
source $::env(PATH_CLASSES_RC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

if {$::env(PATH_CLASSES_SPEF) ne ""} {
  read_spef $::env(PATH_CLASSES_SPEF)
} else {
  estimate_parasitics -placement
}

# ==================================================================
# Classes
# ==================================================================

# Name, start pattern and end pattern on instance or port names; the
# first class that matches an end takes it. A start of "macro" or an end
# of "macro" matches an SRAM, and an end of "gate" the enable of a clock
# gate.
set classes {
  crossing            clock_pair   *
  sram_clock_to_q     macro        *
  sram_setup          *            macro
  clock_gate_enable   *            gate
  sample_broadcast    {smp_* u_sample_port.* u_broadcast.*}  {g_lane*}
  carrier_nco         *            {g_lane*.u_lane.carrier.phase*}
  code_nco            *            {g_lane*.u_lane.code.fraction* g_lane*.u_lane.code.delta*}
  accumulator         *            {g_lane*.u_lane.*_sum*}
  lane_other          *            {g_lane*}
  noise_floor_rmw     *            {u_statistics.nf_write_data* u_statistics.g_lane*.floor_register*}
  statistics_multiply *            {u_statistics.u_power_stage.* u_statistics.u_llr_update.*}
  statistics_other    *            {u_statistics.*}
  input_port          port         *
  output_port         *            port
  scheduler           *            {u_scheduler.*}
  verdict_queue       *            {u_verdict_queue.*}
  ring                *            {u_ring.*}
  other               *            *
}

proc ::pin_instance {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin]]
  }
  set inst [$pin instance]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    return [list macro [get_full_name $inst]]
  }
  if {[string match "sg13g2_*lgcp*" [$master getName]] && [get_name $pin] eq "GATE"} {
    return [list gate [get_full_name $inst]]
  }
  return [list cell [get_full_name $inst]]
}

proc ::side_matches {pattern kind name} {
  if {$pattern eq "*"} {
    return 1
  }
  if {$pattern in {macro port gate}} {
    return [expr {$kind eq $pattern}]
  }
  foreach glob $pattern {
    if {$kind ne "macro" && [string match $glob $name]} {
      return 1
    }
  }
  return 0
}

# ==================================================================
# Path ends
# ==================================================================

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  error "path_classes: no timing paths in $design"
}

set worst [dict create]
set counts [dict create]
set unmatched 0
foreach {name start end} $classes {
  dict set counts $name 0
}

foreach path_end $ends {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    continue
  }
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock   [get_property $path_end endpoint_clock]
  lassign [::pin_instance $start_pin] start_kind start_name
  lassign [::pin_instance $end_pin] end_kind end_name

  set taken ""
  foreach {name start end} $classes {
    if {$start eq "clock_pair"} {
      if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
        set taken $name
        break
      }
      continue
    }
    if {[::side_matches $start $start_kind $start_name] && [::side_matches $end $end_kind $end_name]} {
      set taken $name
      break
    }
  }
  if {$taken eq ""} {
    incr unmatched
    continue
  }
  dict incr counts $taken
  if {![dict exists $worst $taken] || $slack < [lindex [dict get $worst $taken] 0]} {
    dict set worst $taken [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
  }
}

# ==================================================================
# Report
# ==================================================================

set handle [open $report w]
puts $handle [format "%-20s %8s %10s  %s" class ends slack_ns "worst path"]
foreach {name start end} $classes {
  if {![dict exists $worst $name]} {
    puts $handle [format "%-20s %8d %10s  %s" $name 0 - "no path"]
    continue
  }
  lassign [dict get $worst $name] slack from to
  puts $handle [format "%-20s %8d %10.3f  %s -> %s" $name [dict get $counts $name] $slack $from $to]
}
puts $handle "ends [llength $ends] unmatched $unmatched corner $corner"
close $handle

set paths_file [file rootname $report]_paths.rpt
set handle [open $paths_file w]
close $handle
foreach {name start end} $classes {
  if {![dict exists $worst $name]} {
    continue
  }
  lassign [dict get $worst $name] slack from to
  set from_object [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
  set to_object   [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
  with_output_to_variable text [list report_checks -path_delay max -from $from_object -to $to_object \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3]
  set handle [open $paths_file a]
  puts $handle "==== $name"
  puts $handle $text
  close $handle
}

puts "path_classes: [llength $ends] ends, $unmatched unmatched, report $report"
if {$unmatched} {
  error "path_classes: $unmatched ends matched no class"
}
