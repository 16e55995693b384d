# ------------------------------------------------------------------
# eco_metal.tcl
# Metal-only change on spare and revision cells
# ------------------------------------------------------------------

set start_time [clock seconds]

proc ::eco_log {text} {
  global start_time
  puts [format "eco_metal: %4d s  %s" [expr {[clock seconds] - $start_time}] $text]
}

proc ::eco_fail {text} {
  puts "eco_metal: FAIL $text"
  error "eco_metal: $text"
}

# ==================================================================
# Start database and timing
# ==================================================================

read_db $::env(ECO_START)
set block [ord::get_db_block]

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] fastroute.tcl]

# Every cell as it stands, fill included
array set start_cell {}
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] \
                                     [$inst getOrient] [$inst getPlacementStatus]]
}
eco_log "start: [array size start_cell] cells, [llength [$block getNets]] nets"

set start_antennas [check_antennas]
eco_log "start: $start_antennas antenna violations"

# ==================================================================
# Cells that the change may touch
# ==================================================================

set spare_pattern    "$::env(SPARE_PREFIX)_c*_r*_*"
set revision_pattern $::env(REVISION_TIE_CELLS)

proc ::eco_kind {inst} {
  set name [$inst getName]
  if {[string match $::spare_pattern $name]} {
    return "spare"
  }
  if {[string match $::revision_pattern $name] || [string match "revision_alt_*" $name]} {
    return "revision"
  }
  return ""
}

# Nets that a spare or revision cell drives at the start. Their loads
# are the only pins of other cells that the change may move.
array set special_net {}
foreach inst [$block getInsts] {
  if {[eco_kind $inst] eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set special_net([[$iterm getNet] getName]) [$inst getName]
    }
  }
}
eco_log "start: [array size special_net] nets driven by spare and revision cells"

# ==================================================================
# Change list
# ==================================================================

# Net of each touched pin before its first change
array set start_net {}
array set touched_net {}
array set touched_pin {}
array set held {}
set changes {}
set serial 0

proc ::eco_inst {number name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    eco_fail "line $number: no instance $name"
  }
  return $inst
}

proc ::eco_iterm {number inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "line $number: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    eco_fail "line $number: [$inst getName]/$pin is a supply pin"
  }
  return $iterm
}

proc ::eco_net_name {net} {
  expr {$net eq "NULL" ? "(open)" : [$net getName]}
}

# A dont_touch flag is cleared while its cell or net is edited and set
# again before the database is written.
proc ::eco_release {object} {
  global held
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    set held($object) 1
    $object setDoNotTouch 0
  }
}

# Kind of a touched pin: spare, revision, or the load of a start net
# that a spare or revision cell drives
proc ::eco_allow {number iterm} {
  global start_net special_net touched_pin
  set inst [$iterm getInst]
  set key "[$inst getName]/[[$iterm getMTerm] getName]"
  if {![info exists start_net($key)]} {
    set start_net($key) [eco_net_name [$iterm getNet]]
  }
  set touched_pin($key) $iterm
  set kind [eco_kind $inst]
  if {$kind ne ""} {
    return $kind
  }
  if {[$iterm isInputSignal] && [info exists special_net($start_net($key))]} {
    return "load of $start_net($key) from $special_net($start_net($key))"
  }
  eco_fail "line $number: $key is neither a spare, a revision cell nor a load of a spare or revision net"
}

proc ::eco_touch {net} {
  global touched_net
  if {$net ne "NULL"} {
    set touched_net([$net getName]) $net
    eco_release $net
  }
}

# Target of a connection: a net by name, or the net on INST/PIN, which
# gets a new net if it has none.
proc ::eco_target {number target} {
  global block serial
  if {[string index $target 0] ne "@"} {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $target]]
    }
    if {$net eq "NULL"} {
      eco_fail "line $number: no net $target"
    }
    return $net
  }
  set slash [string last "/" $target]
  if {$slash < 2} {
    eco_fail "line $number: $target is not @INSTANCE/PIN"
  }
  set inst [eco_inst $number [string range $target 1 [expr {$slash - 1}]]]
  set iterm [eco_iterm $number $inst [string range $target [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set kind [eco_allow $number $iterm]
    eco_release $inst
    set net [odb::dbNet_create $block "$::env(ECO_NAMES)_net_[incr serial]"]
    $net setSigType SIGNAL
    $iterm connect $net
    lappend ::changes [list $number "new net [$net getName] on [$inst getName]/[[$iterm getMTerm] getName]" $kind]
  }
  return $net
}

proc ::eco_connect {number iterm net} {
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[$iterm getNet] ne "NULL"} {
    eco_fail "line $number: $key is on [[$iterm getNet] getName]; disconnect it first"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    eco_fail "line $number: [$net getName] is a supply net"
  }
  if {[$iterm isOutputSignal]} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        eco_fail "line $number: [$net getName] already has a driver"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        eco_fail "line $number: [$net getName] is driven by port [$bterm getName]"
      }
    }
  }
  eco_release [$iterm getInst]
  eco_touch $net
  $iterm connect $net
}

proc ::eco_disconnect {number iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    eco_fail "line $number: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  eco_release [$iterm getInst]
  eco_touch $net
  $iterm disconnect
  return $net
}

# Every line is one change, and a line that does not parse or apply
# stops the stage.
set handle [open $::env(ECO_CHANGES)]
set lines [split [read $handle] "\n"]
close $handle
set number 0
foreach line $lines {
  incr number
  regsub {#.*$} $line {} line
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  switch -- $command {
    disconnect {
      if {[llength $words] != 3} {
        eco_fail "line $number: expected 'disconnect INSTANCE PIN': $line"
      }
      set iterm [eco_iterm $number [eco_inst $number [lindex $words 1]] [lindex $words 2]]
      set kind [eco_allow $number $iterm]
      set net [eco_disconnect $number $iterm]
      lappend changes [list $number "disconnect [lindex $words 1]/[lindex $words 2] from [$net getName]" $kind]
    }
    connect {
      if {[llength $words] != 4} {
        eco_fail "line $number: expected 'connect INSTANCE PIN NET|@INSTANCE/PIN': $line"
      }
      set iterm [eco_iterm $number [eco_inst $number [lindex $words 1]] [lindex $words 2]]
      set kind [eco_allow $number $iterm]
      set net [eco_target $number [lindex $words 3]]
      eco_connect $number $iterm $net
      lappend changes [list $number "connect [lindex $words 1]/[lindex $words 2] to [$net getName]" $kind]
    }
    move_loads {
      if {[llength $words] != 4} {
        eco_fail "line $number: expected 'move_loads INSTANCE PIN NET|@INSTANCE/PIN': $line"
      }
      set source [eco_iterm $number [eco_inst $number [lindex $words 1]] [lindex $words 2]]
      set from [$source getNet]
      if {$from eq "NULL"} {
        eco_fail "line $number: [lindex $words 1]/[lindex $words 2] is not connected"
      }
      set loads {}
      foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {![llength $loads]} {
        eco_fail "line $number: [$from getName] has no load to move"
      }
      set net [eco_target $number [lindex $words 3]]
      foreach iterm $loads {
        set kind [eco_allow $number $iterm]
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        eco_disconnect $number $iterm
        eco_connect $number $iterm $net
        lappend changes [list $number "move $key from [$from getName] to [$net getName]" $kind]
      }
    }
    default {
      eco_fail "line $number: unknown command '$command'"
    }
  }
}
if {![llength $changes]} {
  eco_fail "$::env(ECO_CHANGES) holds no change"
}

# No input that the change touched may be left open
foreach key [lsort [array names touched_pin]] {
  set iterm $touched_pin($key)
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    eco_fail "$key is left open"
  }
}

set report [open $::env(ECO_REPORTS)/eco_metal_changes.rpt w]
foreach change $changes {
  lassign $change number text kind
  puts $report [format "%4d  %-90s %s" $number $text $kind]
  eco_log "line $number: $text ($kind)"
}
puts $report ""
puts $report [format "%-70s %s" "Pin" "Start net"]
foreach key [lsort [array names start_net]] {
  puts $report [format "%-70s %s" $key $start_net($key)]
}
close $report
eco_log "[llength $changes] changes on [array size touched_pin] pins and [array size touched_net] nets"

# ==================================================================
# Incremental routing
# ==================================================================

global_route -start_incremental

set rerouted {}
foreach name [lsort [array names touched_net]] {
  set net $touched_net($name)
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
eco_log "[llength $rerouted] nets to reroute: [join $rerouted { }]"

global_route -end_incremental

# Antennas on the new wires may be cured with metal only, since a diode
# would change the base layers.
detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -bridge_antennas -verbose 1
eco_log "detailed route done"

set markers 0
set handle [open $::env(ECO_REPORTS)/5_route_drc.rpt]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $handle
if {$markers > 0} {
  eco_fail "$markers routing violations, see $::env(ECO_REPORTS)/5_route_drc.rpt"
}

set antennas [check_antennas -report_file $::env(ECO_REPORTS)/eco_metal_antennas.rpt]
set antenna_nets {}
foreach name $rerouted {
  if {[check_antennas -net $name] > 0} {
    lappend antenna_nets $name
  }
}
if {$antennas > 0 || [llength $antenna_nets]} {
  eco_fail "$antennas antenna violations after the change ($start_antennas at the start),\
            on rerouted nets: [join $antenna_nets { }]. A diode would change the base layers."
}
eco_log "antennas: $antennas violations, as at the start ($start_antennas)"

foreach name $rerouted {
  set net $touched_net($name)
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    eco_fail "net $name has no wire after routing"
  }
}

# ==================================================================
# Cells against the start
# ==================================================================

foreach object [array names held] {
  $object setDoNotTouch 1
}

set differences {}
array set final_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set final_names($name) 1
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![info exists start_cell($name)]} {
    lappend differences "added $name $now"
  } elseif {$start_cell($name) ne $now} {
    lappend differences "changed $name: $start_cell($name) -> $now"
  }
}
foreach name [array names start_cell] {
  if {![info exists final_names($name)]} {
    lappend differences "removed $name $start_cell($name)"
  }
}
if {[llength $differences]} {
  foreach difference [lrange $differences 0 19] {
    puts "eco_metal: $difference"
  }
  eco_fail "[llength $differences] cells differ from the start"
}
eco_log "cells: [array size final_names] compared, every master, place and orientation as at the start"

# ==================================================================
# Summary and database
# ==================================================================

set report [open $::env(ECO_REPORTS)/eco_metal_summary.rpt w]
puts $report [format "%-22s %d" "changes" [llength $changes]]
puts $report [format "%-22s %d" "pins touched" [array size touched_pin]]
puts $report [format "%-22s %d" "cells compared" [array size final_names]]
puts $report [format "%-22s %d" "cells changed" [llength $differences]]
puts $report [format "%-22s %d" "nets rerouted" [llength $rerouted]]
puts $report [format "%-22s %d" "routing violations" $markers]
puts $report [format "%-22s %d" "antenna violations" $antennas]
puts $report ""
foreach name $rerouted {
  puts $report "rerouted $name"
}
close $report

write_db $::env(ECO_OUT)
eco_log "written $::env(ECO_OUT)"
