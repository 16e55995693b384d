# ------------------------------------------------------------------
# hold_cells.tcl
# Hold and delay cells sorted by path class
# ------------------------------------------------------------------

# A hold cell whose path cannot be sorted into a class, a missing input
# or a prefix that matches no cell stops the script with an error.

proc ::hold_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "hold_cells: $name is not set"
  }
  return $default
}

proc ::hold_input {path} {
  if {![file readable $path]} {
    error "hold_cells: cannot read $path"
  }
  return $path
}

set corner [::hold_env HOLD_CELLS_CORNER]
set mode   [::hold_env HOLD_CELLS_MODE]
set design [::hold_input [::hold_env HOLD_CELLS_DESIGN]]
set sdc    [::hold_input [::hold_env HOLD_CELLS_SDC]]
set spef   [::hold_input [::hold_env HOLD_CELLS_SPEF]]
set rc     [::hold_input [::hold_env HOLD_CELLS_RC]]
set prefix [::hold_env HOLD_CELLS_PREFIX hold]
set derate [::hold_env HOLD_CELLS_DERATE 0.05]
set output [::hold_env HOLD_CELLS_OUT]
set libraries [lmap library [::hold_env HOLD_CELLS_LIBERTY] {::hold_input $library}]

# ==================================================================
# Design at one corner and mode
# ==================================================================

define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}

if {[file extension $design] eq ".def"} {
  foreach lef [::hold_env HOLD_CELLS_LEFS] {
    read_lef [::hold_input $lef]
  }
  read_def $design
} else {
  read_db $design
}
# The constraints count port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $sdc
source $rc
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]

# ==================================================================
# Netlist helpers
# ==================================================================

proc ::is_pass_master {name} {
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc ::driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return [list none ""]
}

proc ::input_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        return $candidate
      }
    }
  }
  return $iterm
}

# Kind of a load pin at the end of a data path
proc ::load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    switch -- $pin {
      SCD     { return scan }
      SCE     { return scan_enable }
      D       { return data }
      RESET_B { return reset }
    }
  }
  if {[string match *lgcp* [$master getName]]} {
    return gate_enable
  }
  if {[$master findMTerm CLK] ne "NULL" && $pin eq "D"} {
    return data
  }
  return logic
}

# Clock gates from the clock port down to a clock pin, outermost first.
# Domain is the port that the trace ends at, or "mux" for the test clock
# mux in front of the ring domain.
proc ::clock_trace {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list none {}]
  }
  set key [$net getName]
  if {[info exists ::clock_traces($key)]} {
    return $::clock_traces($key)
  }
  set gates {}
  set domain none
  for {set depth 0} {$depth < 200} {incr depth} {
    lassign [::driver_of $net] kind driver
    if {$kind eq "port"} {
      set domain $driver
      break
    }
    if {$kind eq "none"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set gates [linsert $gates 0 [$inst getName]]
      set next [$inst findITerm CLK]
    } elseif {[string match *mux* $master]} {
      set domain mux
      break
    } else {
      set next [::input_iterm $inst A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  set result [list $domain $gates]
  set ::clock_traces($key) $result
  return $result
}

# Level tag of a clock pin: ring, always, L1, L2 and so on
proc ::clock_tag {domain gates} {
  if {$domain eq "mux" || $domain eq "ring_clk"} {
    return ring
  }
  if {$domain ne "clk"} {
    return unclocked
  }
  if {![llength $gates]} {
    return always
  }
  return L[llength $gates]
}

# Unit of a gate: its instance path without the gate's own two levels
proc ::gate_unit {gate} {
  set parts [split $gate .]
  if {[llength $parts] > 2} {
    return [join [lrange $parts 0 end-2] .]
  }
  return [lindex $parts 0]
}

# Side of a path at one pin: tag, domain, gates
proc ::pin_side {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin] {}]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set clock_iterm [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock]} {
    set clock_iterm [$inst findITerm A_CLK]
  }
  if {$clock_iterm eq "NULL"} {
    return [list unclocked "" {}]
  }
  lassign [::clock_trace $clock_iterm] domain gates
  set tag [::clock_tag $domain $gates]
  if {[[$inst getMaster] isBlock]} {
    set tag macro
  }
  return [list $tag $domain $gates]
}

proc ::relation {launch capture} {
  lassign $launch launch_tag launch_domain launch_gates
  lassign $capture capture_tag capture_domain capture_gates
  if {$launch_tag in {port macro} || $capture_tag in {port macro}} {
    return ""
  }
  if {($launch_tag eq "ring") != ($capture_tag eq "ring")} {
    return crossing
  }
  if {$launch_tag eq "ring"} {
    return ring
  }
  if {$launch_gates eq $capture_gates} {
    return same-gate
  }
  if {[llength $launch_gates] && [llength $capture_gates] &&
      [lindex $launch_gates 0] eq [lindex $capture_gates 0]} {
    return same-first-level
  }
  return other-first-level
}

# Endpoints of a data path: through buffers and delay cells to the
# first other loads
proc ::served_loads {inst} {
  set loads {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend loads [list output [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[::is_pass_master [[$load_inst getMaster] getName]]} {
          if {![dict exists $seen [$load_inst getName]]} {
            dict set seen [$load_inst getName] 1
            lappend queue $load_inst
          }
        } else {
          lappend loads [list [::load_kind $load] [$load_inst getName]/[[$load getMTerm] getName]]
        }
      }
    }
  }
  return $loads
}

proc ::finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc ::pin_arrival {pin kind} {
  set rise [get_property $pin ${kind}_rise]
  set fall [get_property $pin ${kind}_fall]
  if {![::finite $rise] || ![::finite $fall]} {
    return ""
  }
  return [expr {($rise + $fall) / 2.0}]
}

# Seconds to ns, or nothing for a value that is not finite
proc ::ns {seconds} {
  if {[catch {expr {$seconds * 1e9}} value] || ![::finite $value]} {
    return ""
  }
  return $value
}

proc ::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Cell delay from the mean of rise and fall min arrivals (ns)
proc ::cell_delay {inst} {
  set input  [::input_iterm $inst A]
  set output [::output_iterm $inst]
  if {$input eq "NULL" || $output eq "NULL"} {
    return ""
  }
  set name [$inst getName]
  set in_arrival  [::pin_arrival [get_pins $name/[[$input getMTerm] getName]] arrival_min]
  set out_arrival [::pin_arrival [get_pins $name/[[$output getMTerm] getName]] arrival_min]
  if {$in_arrival eq "" || $out_arrival eq ""} {
    return ""
  }
  return [expr {$out_arrival - $in_arrival}]
}

# ==================================================================
# Hold and delay cells
# ==================================================================

set hold_cells {}
set delay_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ${prefix}* [$inst getName]]} {
    lappend hold_cells $inst
  } elseif {[string match sg13g2_dlygate* $master]} {
    lappend delay_cells $inst
  }
}
if {![llength $hold_cells]} {
  error "hold_cells: no cell named ${prefix}*"
}
set is_hold [dict create]
foreach inst $hold_cells {
  dict set is_hold [$inst getName] 1
}

# Delay cells on a clock network are pads of the tree and are reported
# apart. Other delay cells are sorted like hold cells.
set clock_pads {}
set data_delay_cells {}
foreach inst $delay_cells {
  set output_pin [get_pins [$inst getName]/X]
  if {[llength [get_property $output_pin clocks]]} {
    lappend clock_pads $inst
  } else {
    lappend data_delay_cells $inst
  }
}

# ==================================================================
# Chains
# ==================================================================

# A chain is rooted at a cell whose driver is not a cell of the same set.
proc ::chain_root {inst members} {
  set current $inst
  for {set depth 0} {$depth < 100} {incr depth} {
    set input [::input_iterm $current A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    lassign [::driver_of [$input getNet]] kind driver
    if {$kind ne "iterm" || ![dict exists $members [[$driver getInst] getName]]} {
      break
    }
    set current [$driver getInst]
  }
  return $current
}

set chains [dict create]
foreach inst $hold_cells {
  dict lappend chains [[::chain_root $inst $is_hold] getName] $inst
}
set delay_members [dict create]
foreach inst $data_delay_cells {
  dict set delay_members [$inst getName] 1
}
foreach inst $data_delay_cells {
  dict lappend chains [[::chain_root $inst $delay_members] getName] $inst
}

# ==================================================================
# Worst min path through each chain
# ==================================================================

set early [expr {1.0 - $derate}]
set late  [expr {1.0 + $derate}]
set rows {}
set unclassified {}
set untimed_roots {}

dict for {root members} $chains {
  set root_inst [$block findInst $root]
  set source [expr {[dict exists $is_hold $root] ? "hold" : "delay"}]
  set input [::input_iterm $root_inst A]
  set through [get_pins $root/[[$input getMTerm] getName]]

  # Served endpoints
  set loads [::served_loads $root_inst]
  set kinds [lsort -unique [lmap load $loads {lindex $load 0}]]

  set chain_delay 0.0
  foreach inst $members {
    set delay [::cell_delay $inst]
    if {$delay eq ""} {
      set delay 0.0
    }
    set chain_delay [expr {$chain_delay + $delay}]
    dict set cell_delays [$inst getName] $delay
  }

  # Chains on paths that the mode does not time (hold false paths between
  # the clocks) are sorted by the startpoints of their fan-in instead.
  set paths [find_timing_paths -through $through -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    lappend untimed_roots $root
    continue
  }

  set path [lindex $paths 0]
  set start_pin [get_property $path startpoint]
  set end_pin   [get_property $path endpoint]
  set slack [::ns [$path slack]]
  set crpr  [::ns [$path crpr]]

  set launch  [::pin_side $start_pin]
  set capture [::pin_side $end_pin]
  set relation [::relation $launch $capture]

  # Endpoint kind
  if {[$end_pin is_top_level_port]} {
    set end_kind output
  } else {
    set end_kind [::load_kind [sta::sta_to_db_pin $end_pin]]
  }
  if {[$start_pin is_top_level_port]} {
    set start_kind input
  } else {
    set start_kind register
  }

  # Clock arrivals at launch (early) and capture (late)
  set launch_arrival ""
  set capture_arrival ""
  if {$start_kind eq "register"} {
    set start_inst [[sta::sta_to_db_pin $start_pin] getInst]
    set clock_pin [expr {[[$start_inst getMaster] isBlock] ? "A_CLK" : "CLK"}]
    set launch_arrival [get_property [get_pins [$start_inst getName]/$clock_pin] arrival_min_rise]
  }
  set capture_arrival [::ns [$path target_clk_arrival]]
  set skew ""
  set unshared ""
  if {[::finite $launch_arrival] && $capture_arrival ne "" && $crpr ne "" && [lindex $launch 0] ne "unclocked"} {
    set skew [expr {$launch_arrival - $capture_arrival}]
    set unshared [expr {$capture_arrival * $derate / $late + $launch_arrival * $derate / $early - abs($crpr)}]
  } elseif {![::finite $launch_arrival]} {
    set launch_arrival ""
  }

  set launch_tag  [lindex $launch 0]
  set capture_tag [lindex $capture 0]
  if {$end_kind eq "output"} {
    set capture_tag port
  }
  if {$start_kind eq "input"} {
    set launch_tag port
  }
  set class [string trim "$end_kind $launch_tag->$capture_tag $relation"]
  if {$launch_tag eq "unclocked" || $capture_tag eq "unclocked" || $end_kind eq "logic"} {
    lappend unclassified $root
  }

  lappend rows [list $root $source $members $chain_delay $class \
    [get_full_name $start_pin] [get_full_name $end_pin] $slack $launch_arrival $capture_arrival $skew $crpr $unshared \
    [join [lindex $launch 2] ,] [join [lindex $capture 2] ,] $loads]
}

# ==================================================================
# Chains on untimed paths
# ==================================================================

foreach root $untimed_roots {
  set root_inst [$block findInst $root]
  set members [dict get $chains $root]
  set source [expr {[dict exists $is_hold $root] ? "hold" : "delay"}]
  set input [::input_iterm $root_inst A]
  set through [get_pins $root/[[$input getMTerm] getName]]
  set loads [::served_loads $root_inst]
  set chain_delay 0.0
  foreach inst $members {
    set chain_delay [expr {$chain_delay + [dict get $cell_delays [$inst getName]]}]
  }

  # Capture side from the first served register, launch side from the
  # fan-in startpoint of another domain where there is one
  set capture ""
  set end_kind ""
  foreach load $loads {
    lassign $load kind name
    if {$kind ni {logic output}} {
      set end_kind $kind
      set end_pin [get_pins $name]
      set capture [::pin_side $end_pin]
      break
    }
  }
  # A chain that serves logic alone is sorted by the first register that
  # its fan-out reaches through that logic.
  if {$capture eq ""} {
    foreach endpoint [get_fanout -from $through -endpoints_only -flat] {
      if {[$endpoint is_top_level_port]} {
        continue
      }
      set kind [::load_kind [sta::sta_to_db_pin $endpoint]]
      if {$kind ni {logic output}} {
        set end_kind "$kind through logic"
        set end_pin $endpoint
        set capture [::pin_side $end_pin]
        break
      }
    }
  }
  set launch ""
  set start_name ""
  if {$capture ne ""} {
    foreach start [get_fanin -to $through -startpoints_only -flat] {
      set side [::pin_side $start]
      if {[lindex $side 0] eq "unclocked"} {
        continue
      }
      if {$launch eq "" || [::relation $side $capture] eq "crossing"} {
        set launch $side
        set start_name [get_full_name $start]
      }
      if {[::relation $side $capture] eq "crossing"} {
        break
      }
    }
  }
  if {$capture eq "" || $launch eq "" || [lindex $capture 0] eq "unclocked"} {
    lappend unclassified $root
    set class "unsorted"
    lappend rows [list $root $source $members $chain_delay $class "" "" "" "" "" "" "" "" "" "" $loads]
    continue
  }
  set class [string trim "untimed $end_kind [lindex $launch 0]->[lindex $capture 0] [::relation $launch $capture]"]
  lappend rows [list $root $source $members $chain_delay $class $start_name [get_full_name $end_pin] "" "" "" "" "" "" \
    [join [lindex $launch 2] ,] [join [lindex $capture 2] ,] $loads]
}

# ==================================================================
# Detail
# ==================================================================

set handle [open $output w]
puts $handle [join {mode corner cell master delay_ns chain chain_cells chain_delay_ns source class startpoint endpoint \
  slack_ns launch_ns capture_ns skew_ns crpr_ns unshared_derate_ns launch_gates capture_gates loads load_kinds first_load} \t]
foreach row $rows {
  lassign $row root source members chain_delay class start end slack launch capture skew crpr unshared launch_gates capture_gates loads
  set kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
  foreach inst $members {
    set name [$inst getName]
    puts $handle [join [list $mode $corner $name [[$inst getMaster] getName] [format %.4f [dict get $cell_delays $name]] \
      $root [llength $members] [format %.4f $chain_delay] $source $class $start $end \
      {*}[lmap value [list $slack $launch $capture $skew $crpr $unshared] {expr {$value eq "" ? "" : [format %.4f $value]}}] \
      $launch_gates $capture_gates [llength $loads] [join $kinds +] [lindex $loads 0 1]] \t]
  }
}
foreach inst $clock_pads {
  set name [$inst getName]
  set delay [::cell_delay $inst]
  puts $handle [join [list $mode $corner $name [[$inst getMaster] getName] [expr {$delay eq "" ? "" : [format %.4f $delay]}] \
    $name 1 "" pad "clock pad" {*}[lrepeat 13 ""]] \t]
}
close $handle

# ==================================================================
# Summary by class
# ==================================================================

proc ::stats {values} {
  set values [lmap value $values {expr {$value eq "" ? [continue] : $value}}]
  if {![llength $values]} {
    return {"" "" "" ""}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  set sorted [lsort -real $values]
  return [list $mean [expr {sqrt($square / [llength $values])}] [lindex $sorted 0] [lindex $sorted end]]
}

proc ::number {value {format %.3f}} {
  return [expr {$value eq "" ? "-" : [format $format $value]}]
}

set summary [dict create]
foreach row $rows {
  lassign $row root source members chain_delay class start end slack launch capture skew crpr unshared
  set key [list $source $class]
  dict update summary $key entry {
    dict incr entry cells [llength $members]
    dict incr entry chains
    dict lappend entry delays $chain_delay
    dict lappend entry skews $skew
    dict lappend entry unshared $unshared
    dict lappend entry examples [list $chain_delay $root [llength $members] $start $end $skew]
  }
}

puts [format "hold_cells: mode %s corner %s design %s prefix %s" $mode $corner [file tail $design] $prefix]
puts [format "hold_cells: %-6s %-44s %6s %6s %9s %9s %9s %9s %9s %9s" \
  source class cells chains delay_ns skew_mean skew_sd skew_min skew_max unshared]
set total_cells 0
set total_delay 0.0
foreach key [lsort [dict keys $summary]] {
  set entry [dict get $summary $key]
  lassign $key source class
  lassign [::stats [dict get $entry skews]] skew_mean skew_sd skew_min skew_max
  set delay [tcl::mathop::+ {*}[dict get $entry delays]]
  lassign [::stats [dict get $entry unshared]] unshared_mean
  puts [format "hold_cells: %-6s %-44s %6d %6d %9.2f %9s %9s %9s %9s %9s" $source $class \
    [dict get $entry cells] [dict get $entry chains] $delay \
    [::number $skew_mean] [::number $skew_sd] [::number $skew_min] [::number $skew_max] [::number $unshared_mean]]
  if {$source eq "hold"} {
    incr total_cells [dict get $entry cells]
    set total_delay [expr {$total_delay + $delay}]
  }
}
puts [format "hold_cells: %-6s %-44s %6d %6s %9.2f" hold total $total_cells "" $total_delay]

# Clock pads by name stem
set pad_groups [dict create]
foreach inst $clock_pads {
  regsub {[0-9]+$} [$inst getName] "" stem
  set delay [::cell_delay $inst]
  dict update pad_groups $stem entry {
    dict incr entry cells
    dict lappend entry delays [expr {$delay eq "" ? 0.0 : $delay}]
  }
}
dict for {stem entry} $pad_groups {
  puts [format "hold_cells: %-6s %-44s %6d %6s %9.2f" pad "clock pad $stem*" [dict get $entry cells] "" \
    [tcl::mathop::+ {*}[dict get $entry delays]]]
}

# Largest examples
foreach key [lsort [dict keys $summary]] {
  lassign $key source class
  set examples [lsort -real -decreasing -index 0 [dict get $summary $key examples]]
  foreach example [lrange $examples 0 2] {
    lassign $example chain_delay root count start end skew
    puts [format "hold_example: %-6s %-44s %-14s %2d %6.3f %s -> %s skew %s" $source $class $root $count \
      $chain_delay $start $end [::number $skew]]
  }
}

if {[llength $unclassified]} {
  error "hold_cells: [llength $unclassified] chains not classified, first [lindex $unclassified 0]"
}
