# ------------------------------------------------------------------
# synth.tcl
# Synthesis of the verifier with gatesyn
# ------------------------------------------------------------------

# Settings come from tools.mk through the environment.
set top        $::env(SYNTH_TOP)
set file_list  $::env(SYNTH_FILE_LIST)
set output_dir $::env(SYNTH_OUTPUT_DIR)
set sdc_file   $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)

# ==================================================================
# Libraries
# ==================================================================

# The standard cells come first, since the first library sets the units.
read_liberty {*}$::env(SYNTH_LIBERTY)
read_lef {*}$::env(SYNTH_LEF)

# The kit's pad cells never serve as logic. The clock gate without a test
# enable, sighold and dfrbp_2 are barred as in the layout flow.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# The RTL instantiates the scan clock gate, which Liberty marks as barred.
unset_dont_use sg13g2_slgcp_1

# ==================================================================
# Sources
# ==================================================================

# Paths in the list count from the folder that synthesis runs in, the
# project's root.
proc read_file_list {path} {
  set base [pwd]
  set sources {}
  set includes {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    regsub {//.*$|#.*$} $line {} line
    foreach word $line {
      if {[string match +incdir+* $word]} {
        foreach dir [lrange [split $word +] 2 end] {
          if {$dir ne ""} { lappend includes [file join $base $dir] }
        }
      } else {
        lappend sources [file join $base $word]
      }
    }
  }
  close $handle
  return [list $sources $includes]
}

lassign [read_file_list $file_list] sources includes
set include_args {}
foreach dir $includes { lappend include_args -include $dir }
read_rtl -top $top {*}$include_args {*}$sources

# ==================================================================
# Register and clock gate policy
# ==================================================================

# Registers pair by name with the RTL, and equal or constant ones stay,
# so that the equivalence and sign-off checks can follow every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules, so that cells carry their unit's name and the
# synchronizers can be found in the layout by their instance names.
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

link_design $top

# Synchronizers, reset synchronizers and clock gates keep their form.
set synchronizers [get_cells -hierarchical -quiet -filter {ref_name =~ sync_* || ref_name =~ reset_sync*}]
set clock_gates   [get_cells -hierarchical -quiet -filter {ref_name =~ clock_gate*}]
if {[llength $synchronizers]} { set_dont_touch $synchronizers }
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

set handle [open $output_dir/synchronizers.txt w]
foreach cell $synchronizers { puts $handle [string map {/ .} [get_full_name $cell]] }
close $handle

read_sdc -read_dir /opt/signoff $sdc_file

# A constraint line that synthesis cannot run is only a warning here, so
# the compute clock is checked against the grade's period: without it
# the netlist would be synthesized unconstrained or at another grade.
set clocks [get_clocks -quiet clk]
if {[llength $clocks] != 1} {
  puts "synth: the constraints define no clock clk (GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : {unset}}])"
  exit 1
}
set period [get_property [lindex $clocks 0] period]
if {abs($period - $::env(SYNTH_PERIOD)) > 0.001} {
  puts "synth: clk has a period of $period ns, the grade's is $::env(SYNTH_PERIOD) ns"
  exit 1
}
puts "synth: clk at $period ns (GRADE $::env(GRADE))"

# ==================================================================
# Synthesis
# ==================================================================

# At 6.25 ns the high effort gave 39,922 cells where medium gave 41,050.
synthesize -effort high -stages $output_dir/stages
report_results > $output_dir/synth_results.txt
report_checks -path_count 4 > $output_dir/synth_paths.txt
report_cell_usage > $output_dir/synth_cells.txt
write_netlist -flat -paths $output_dir/$top.v

# ==================================================================
# Cell count by unit
# ==================================================================

# Cells go by the kept instance at the top that holds them, lanes one by one.
set counts [dict create]
set areas  [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane/} $name -> index]} {
    set unit "u_lane\[$index\]"
  } elseif {[regexp {^([^/]+)/} $name -> first]} {
    set unit $first
  } else {
    set unit "(top level)"
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
  dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}

set handle [open $output_dir/unit_cells.txt w]
puts $handle [format "%-24s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort -dictionary [dict keys $counts]] {
  set count [dict get $counts $unit]
  set area [dict get $areas $unit]
  puts $handle [format "%-24s %8d %12.1f" $unit $count $area]
  incr total_cells $count
  set total_area [expr {$total_area + $area}]
}
puts $handle [format "%-24s %8d %12.1f" total $total_cells $total_area]
close $handle
