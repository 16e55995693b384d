# ------------------------------------------------------------------
# handoff_check_views.tcl
# LEF abstract and Liberty views against the final DEF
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
  puts "handoff_check_views: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

foreach variable {HANDOFF_KIT_LEFS HANDOFF_DEF HANDOFF_LEF HANDOFF_VIEWS HANDOFF_CLOCK_PORTS HANDOFF_SUPPLY_LAYER
                  HANDOFF_OBSTRUCTION_LAYERS HANDOFF_CHIP_LAYER HANDOFF_PORT_LIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    report 0 settings "$variable is not set"
    finish
  }
}

# ==================================================================
# Final layout
# ==================================================================

if {[catch {
  foreach lef $::env(HANDOFF_KIT_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
} message]} {
  report 0 layout "could not read $::env(HANDOFF_DEF): $message"
  finish
}

set block  [ord::get_db_block]
set design [$block getName]
set die    [$block getDieArea]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc box_layers {boxes} {
  lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]
}

# name -> {direction use layers}
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [box_layers $boxes]]
}

# Port list for the netlist check, signal ports only
set handle [open $::env(HANDOFF_PORT_LIST) w]
dict for {name pin} $layout_pins {
  lassign $pin direction use
  if {$use ni {POWER GROUND}} {
    puts $handle "$name $direction"
  }
}
close $handle

# ==================================================================
# LEF abstract
# ==================================================================

set master ""
if {[catch {read_lef $::env(HANDOFF_LEF)} message]} {
  report 0 lef "could not read $::env(HANDOFF_LEF): $message"
} else {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    report 0 lef "no macro $design in $::env(HANDOFF_LEF)"
    set master ""
  }
}

if {$master ne ""} {
  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  set die_width  [um [$die dx]]
  set die_height [um [$die dy]]
  report [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] "lef size" \
    [format "%.3f x %.3f um, DEF die %.3f x %.3f um" $width $height $die_width $die_height]

  # name -> {direction use layers}
  set abstract_pins [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [box_layers $boxes]]
  }

  set signal_count 0
  set supply_count 0
  dict for {name pin} $layout_pins {
    if {[lindex $pin 1] in {POWER GROUND}} {
      incr supply_count
    } else {
      incr signal_count
    }
  }
  report [expr {[dict size $abstract_pins] == [dict size $layout_pins]}] "lef pins" \
    "[dict size $abstract_pins] pins, DEF $signal_count signal and $supply_count supply pins"

  set matched 0
  dict for {name pin} $layout_pins {
    if {![dict exists $abstract_pins $name]} {
      report 0 "lef pin $name" "missing"
      continue
    }
    lassign $pin direction use layers
    lassign [dict get $abstract_pins $name] abstract_direction abstract_use abstract_layers
    if {$abstract_direction ne $direction || $abstract_use ne $use} {
      report 0 "lef pin $name" "$abstract_direction $abstract_use, DEF $direction $use"
    } elseif {$abstract_layers ne $layers} {
      report 0 "lef pin $name" "on $abstract_layers, DEF on $layers"
    } else {
      incr matched
    }
  }
  dict for {name pin} $abstract_pins {
    if {![dict exists $layout_pins $name]} {
      report 0 "lef pin $name" "not a pin of the DEF"
    }
  }
  report [expr {$matched == [dict size $layout_pins]}] "lef pin match" \
    "$matched of [dict size $layout_pins] pins with the DEF's direction, use and layers"

  # Supply pins and obstructions
  set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
  dict for {name pin} $abstract_pins {
    lassign $pin direction use layers
    if {$use in {POWER GROUND}} {
      report [expr {$layers eq [list $supply_layer]}] "lef supply $name" "$use on $layers"
    }
  }

  set obstructions [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set whole [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]}]
    dict set obstructions $layer [expr {$whole || ([dict exists $obstructions $layer] && [dict get $obstructions $layer])}]
  }
  set expected [lsort $::env(HANDOFF_OBSTRUCTION_LAYERS)]
  report [expr {[lsort [dict keys $obstructions]] eq $expected}] "lef obstruction layers" \
    "[lsort [dict keys $obstructions]], expected $expected"
  foreach layer $expected {
    if {[dict exists $obstructions $layer]} {
      report [dict get $obstructions $layer] "lef obstruction $layer" \
        [expr {[dict get $obstructions $layer] ? "covers the outline" : "does not cover the outline"}]
    }
  }

  set chip_layer $::env(HANDOFF_CHIP_LAYER)
  set chip_shapes [expr {$chip_layer in [dict keys $obstructions]}]
  dict for {name pin} $abstract_pins {
    incr chip_shapes [expr {$chip_layer in [lindex $pin 2]}]
  }
  report [expr {$chip_shapes == 0}] "lef $chip_layer" "$chip_shapes pins or obstructions"
}

# ==================================================================
# Liberty views
# ==================================================================

set liberty_directions {INPUT input OUTPUT output INOUT bidirect}

foreach view $::env(HANDOFF_VIEWS) {
  set library [file rootname [file tail $view]]
  if {[catch {read_liberty $view} message]} {
    report 0 "liberty $library" "could not read $view: $message"
    continue
  }
  if {![llength [get_libs -quiet $library]]} {
    report 0 "liberty $library" "$view holds no library $library"
    continue
  }
  if {![llength [get_lib_cells -quiet $library/$design]]} {
    report 0 "liberty $library" "no cell $design"
    continue
  }

  set matched 0
  set signal_count 0
  set buses {}
  dict for {name pin} $layout_pins {
    lassign $pin direction use
    if {$use in {POWER GROUND}} {
      continue
    }
    incr signal_count
    if {[regexp {^([^\[]+)\[} $name -> bus]} {
      dict set buses $bus 1
    }
    set port [get_lib_pins -quiet $library/$design/$name]
    if {![llength $port]} {
      report 0 "liberty $library port $name" "missing"
      continue
    }
    set port_direction [get_property $port direction]
    if {$port_direction ne [dict get $liberty_directions $direction]} {
      report 0 "liberty $library port $name" "$port_direction, DEF $direction"
      continue
    }
    incr matched
  }
  foreach port [get_lib_pins -quiet $library/$design/*] {
    set name [get_name $port]
    if {![dict exists $layout_pins $name] && ![dict exists $buses $name]} {
      report 0 "liberty $library port $name" "not a pin of the DEF"
    }
  }
  report [expr {$matched == $signal_count}] "liberty $library ports" \
    "$matched of $signal_count signal pins with the DEF's direction"

  foreach clock $::env(HANDOFF_CLOCK_PORTS) {
    set port [get_lib_pins -quiet $library/$design/$clock]
    report [expr {[llength $port] && [get_property $port is_clock]}] "liberty $library clock $clock" \
      [expr {[llength $port] ? "is_clock [get_property $port is_clock]" : "missing"}]
  }
}

finish
