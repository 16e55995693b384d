# ------------------------------------------------------------------
# check_constraints.tcl
# Constraints, macros and supplies of the placed design
# ------------------------------------------------------------------

# Every message that the timer prints while it reads an SDC or checks
# the setup fails the check, so that no warning passes unseen.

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
  puts "check_constraints: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    report 0 $name "could not run: $message"
  }
}

# Runs a command with the timer's messages caught, and returns the
# error flag, the result and the lines caught.
proc capture {command} {
  sta::redirect_string_begin
  set error [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$}]
  return [list $error $result $lines]
}

proc first_lines {lines} {
  set shown [lrange $lines 0 3]
  if {[llength $lines] > 4} {
    lappend shown "... [expr {[llength $lines] - 4}] more"
  }
  join [lmap line $shown {string trim $line}] " | "
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

foreach variable {CHECK_DEF CHECK_LEFS CHECK_LIBERTY CHECK_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    report 0 settings "$variable is not set"
    finish
  }
}

# ==================================================================
# Design
# ==================================================================

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
  }
  read_def $::env(CHECK_DEF)
} message]} {
  report 0 design "could not read $::env(CHECK_DEF): $message"
  finish
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# A spare flop's clock pin whose net a tie cell drives
proc ::tied_spare_clock {block pin} {
  if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
    return 0
  }
  if {![string match "$::env(SPARE_PREFIX)_*" $inst_name]} {
    return 0
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# ==================================================================
# Constraints by mode
# ==================================================================

# Each SDC is one mode. The timer forgets the constraints of one mode
# before the next is read.
foreach sdc $::env(CHECK_SDC) {
  set mode [file rootname [file tail $sdc]]

  lassign [capture [list read_sdc $sdc]] error result lines
  if {$error} {
    report 0 "constraints $mode" "could not read $sdc: $result"
    sta::clear_sta
    continue
  }
  report [expr {![llength $lines]}] "constraints $mode" \
    [expr {[llength $lines] ? [first_lines $lines] : "every object that $sdc names was found"}]

  set clocks [llength [all_clocks]]
  report [expr {$clocks > 0}] "clocks $mode" "[join [lmap clock [all_clocks] {get_name $clock}] {, }]"

  foreach {check flag} {unconstrained -unconstrained_endpoints unclocked -no_clock loops -loops} {
    lassign [capture [list check_setup -verbose $flag]] error result lines
    if {$error} {
      report 0 "$check $mode" "could not run: $result"
      continue
    }
    # Unused spare flops have their clock pin on a tie of their cluster.
    set spares 0
    if {$check eq "unclocked"} {
      set kept {}
      foreach line $lines {
        set pin [string trim $line]
        if {[regexp {^Warning: There are [0-9]+ unclocked} $pin]} {
          continue
        }
        if {[::tied_spare_clock $block $pin]} {
          incr spares
        } else {
          lappend kept $line
        }
      }
      set lines $kept
    }
    set text [expr {[llength $lines] ? [first_lines $lines] : "none"}]
    if {$spares} {
      append text ", $spares spare flop clock pins on tie cells left out"
    }
    report [expr {![llength $lines]}] "$check $mode" $text
  }

  sta::clear_sta
}

# ==================================================================
# Placement
# ==================================================================

run_check placement {
  lassign [capture {check_placement -verbose}] error result lines
  report [expr {!$error}] placement \
    [expr {$error ? "$result [first_lines $lines]" : "every instance is legal"}]
}

# ==================================================================
# Macros
# ==================================================================

run_check macros {
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  set grid  [$tech getManufacturingGrid]
  set fixed {FIRM LOCKED FIXED COVER}

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  report [expr {[llength $macros] > 0}] "macro count" "[llength $macros] macros"

  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    set faults {}
    if {[$inst getPlacementStatus] ni $fixed} {
      lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "outside the die"
    }
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend faults [format "origin %.3f %.3f off the %.3f um grid" [um $x] [um $y] [um $grid]]
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "turned to [$inst getOrient]"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "overlaps [$other getName]"
      }
    }
    report [expr {![llength $faults]}] "macro $name" \
      [expr {[llength $faults] ? [join $faults ", "] : [format "%s at %.2f %.2f" [$inst getOrient] [um $x] [um $y]]}]
  }
}

# ==================================================================
# Supplies
# ==================================================================

# Every supply pin of every instance, macros included, sits on a special
# net of its own kind.
run_check supply {
  set supplies {}
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      lappend supplies $net
    }
  }
  set shapes {}
  foreach net $supplies {
    set count 0
    foreach swire [$net getSWires] {
      incr count [llength [$swire getWires]]
    }
    dict set shapes [$net getName] $count
  }
  set bare [lmap {name count} $shapes {expr {$count ? [continue] : $name}}]
  report [expr {[dict size $shapes] >= 2 && ![llength $bare]}] "supply nets" \
    [join [lmap {name count} $shapes {string cat $name " " $count " shapes"}] ", "]

  set pins 0
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  report [expr {$pins > 0 && ![llength $open]}] "supply pins" \
    "[llength $open] of $pins unconnected [lrange $open 0 3]"

  foreach net $supplies {
    lassign [capture [list check_power_grid -net [$net getName]]] error result lines
    report [expr {!$error}] "grid [$net getName]" \
      [expr {$error ? "$result [first_lines $lines]" : "every shape and instance is connected"}]
  }
}

finish
