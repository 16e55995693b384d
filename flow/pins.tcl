# ------------------------------------------------------------------
# pins.tcl
# Port regions by edge, from the placed macros
# ------------------------------------------------------------------

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Outline of a wrapper's macro in um: x0 y0 x1 y1
proc macro_box {wrapper} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  error "pins: no macro in wrapper $wrapper"
}

set block [ord::get_db_block]

# ==================================================================
# Pins of the abstract handed over before
# ==================================================================

# Every signal pin goes to the layer and rectangle that the abstract
# gives it, and the placer then leaves it there. A signal port without
# a pin in the abstract, or a pin without a port, stops the flow. The
# supply pins are the grid's straps, which the grid script draws.
if {$::env(PIN_ABSTRACT) ne ""} {
  set placed {}
  set handle [open $::env(PIN_ABSTRACT)]
  set pin ""
  set layer ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*OBS\M} $line]} {
      break
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {[$block findBTerm $pin] eq "NULL"} {
        error "pins: $pin of the abstract is no port of the block"
      }
      place_pin -pin_name $pin -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      lappend placed $pin
      set pin ""
    }
  }
  close $handle
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "pins: port [$bterm getName] has no pin in $::env(PIN_ABSTRACT)"
    }
  }
  puts "pins: [llength $placed] pins placed as in $::env(PIN_ABSTRACT)"
  return
}

set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set halo $::env(MACRO_HALO)

lassign [macro_box rec_bank0] rec0_x0 rec0_y0 rec0_x1 rec0_y1
lassign [macro_box rec_bank1] rec1_x0 rec1_y0 rec1_x1 rec1_y1
lassign [macro_box llr_bank0] llr0_x0 llr0_y0 llr0_x1 llr0_y1
lassign [macro_box llr_bank1] llr1_x0 llr1_y0 llr1_x1 llr1_y1
lassign [macro_box nf_ram]    nf_x0 nf_y0 nf_x1 nf_y1

# ==================================================================
# West edge
# ==================================================================

set_io_pin_constraint -group -order -pin_names [port_names {^smp_}] -region left:*
set_io_pin_constraint -group -order -pin_names [port_names {^cand_}] -region left:*

# ==================================================================
# East edge, between nf_ram and llr_bank0
# ==================================================================

set_io_pin_constraint -group -order -pin_names [port_names {^vrd_}] \
  -region right:[expr {$nf_y1 + $halo}]-[expr {$llr0_y0 - $halo}]

# ==================================================================
# North edge, ring in at the west corner and out at the east corner
# ==================================================================

set_io_pin_constraint -group -order -pin_names [port_names {^ring_in_}] \
  -region top:$die_x0-$rec0_x0
set_io_pin_constraint -group -order -pin_names [port_names {^ring_out_}] \
  -region top:$llr0_x1-$die_x1

# ==================================================================
# South edge, in the gap between rec_bank1 and llr_bank1
# ==================================================================

set south_ports [concat \
  [port_names {^(clk|ring_clk|rst_n|ring_rst_n|test_mode)$}] \
  [port_names {^scan_}]]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$rec1_x1 + $halo}]-[expr {$llr1_x0 - $halo}]
