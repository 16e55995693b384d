# ------------------------------------------------------------------
# cts_repair.tcl
# SRAM clocks, small trees and repair after the tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] stage_summary.tcl]

set block [ord::get_db_block]
set fanout_limit $::env(CTS_CLUSTER_SIZE)

# Kind of a cell in a clock network: buffer, gate or other
proc ::clock_cell_kind {master} {
  global clock_cell_kinds
  set name [$master getName]
  if {![info exists clock_cell_kinds($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      set clock_cell_kinds($name) other
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set clock_cell_kinds($name) buffer
    } elseif {[get_property $cell is_clock_gate]} {
      set clock_cell_kinds($name) gate
    } else {
      set clock_cell_kinds($name) other
    }
  }
  return $clock_cell_kinds($name)
}

proc ::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc ::box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}

# ==================================================================
# SRAM clock pins on register leaves
# ==================================================================

# Each SRAM gets a leaf of its own, a strong cell beside the driver of
# the nearest leaf that clocks registers from the same root, on that
# driver's parent net. The SRAM is then clocked with those registers.
# Joining the leaf itself put up to 450 um of wire on a small leaf
# driver and took the clock slew at its registers near the limit.
set handle [open $::env(REPORTS_DIR)/cts_sram_clocks.rpt w]
puts $handle [format "%-24s %-32s %-16s %10s" sram parent_net cell distance_um]

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [::box_centre [$iterm getBBox]] pin_x pin_y

  # Leaf nets under the root, through buffers and inverters only
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach load [::net_loads $net] {
      if {[dict exists $register_pins $load]} {
        set drives_registers 1
      } elseif {[::clock_cell_kind [[$load getInst] getMaster]] eq "buffer"} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set driver [::net_driver $net]
    if {$drives_registers && $driver ne "NULL" && [::clock_cell_kind [[$driver getInst] getMaster]] eq "buffer"} {
      lassign [::box_centre [[$driver getInst] getBBox]] x y
      lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $driver]
    }
  }
  if {![llength $leaves]} {
    error "cts_repair: no register leaf under $root_name for $inst_name"
  }

  # Nearest leaf whose parent net has a free load
  set parent "NULL"
  foreach candidate [lsort -integer -index 0 $leaves] {
    lassign $candidate distance leaf driver
    foreach driver_iterm [[$driver getInst] getITerms] {
      if {[$driver_iterm isInputSignal]} {
        set parent [$driver_iterm getNet]
      }
    }
    if {$parent ne "NULL" && [llength [::net_loads $parent]] < $fanout_limit} {
      break
    }
    set parent "NULL"
  }
  if {$parent eq "NULL"} {
    error "cts_repair: no register leaf under $root_name has room for $inst_name"
  }

  # An inverting leaf driver needs an inverter, to keep the clock's sense.
  set driver_cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
  set cell_name [expr {[get_property $driver_cell is_inverter] ? $::env(CLOCK_TREE_INVERTER) : $::env(CLOCK_TREE_BUFFER)}]

  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] "${inst_name}_clock_driver"]
  set cell_net [odb::dbNet_create $block "${inst_name}_clock"]
  $cell_net setSigType CLOCK
  foreach cell_iterm [$cell getITerms] {
    if {[$cell_iterm isInputSignal]} {
      $cell_iterm connect $parent
    } elseif {[$cell_iterm isOutputSignal]} {
      $cell_iterm connect $cell_net
    }
  }
  $cell setLocation {*}[[$driver getInst] getLocation]
  $cell setPlacementStatus PLACED
  $iterm connect $cell_net

  puts $handle [format "%-24s %-32s %-16s %10.1f" $inst_name [$parent getName] $cell_name \
    [expr {double($distance) / [$block getDefUnits]}]]
}
close $handle

# ==================================================================
# Trees for small clocks
# ==================================================================

# The tree builder may leave a clock of a few registers unbuffered, so
# a port or clock mux still drives register pins. One buffer is put
# after such a driver, which gives the clock a tree of its own.
set tree_buffer $::env(CLOCK_TREE_BUFFER)
set small_trees 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set pending {}
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend pending [$port getNet]
    }
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set register_loads 0
      foreach load [::net_loads $net] {
        if {[dict exists $register_pins $load]} {
          incr register_loads
        } elseif {[::clock_cell_kind [[$load getInst] getMaster]] eq "other" &&
                  ![[[$load getInst] getMaster] isBlock]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
      if {$register_loads > 0} {
        insert_buffer -net [$net getName] -buffer_cell $tree_buffer \
          -buffer_name [get_name $clock]_tree_buffer -net_name [get_name $clock]_tree
        incr small_trees
      }
    }
  }
}
puts "Small clock trees: $small_trees"

# ==================================================================
# Constraints with the built tree
# ==================================================================

# Port budgets count from the mean clock arrival at the registers once
# the tree is built, so the constraints are read again.
set ::clock_tree_built 1
foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]

# ==================================================================
# Repair at both corners
# ==================================================================

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

::write_stage_summary cts
