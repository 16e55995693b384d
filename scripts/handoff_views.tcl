# ------------------------------------------------------------------
# handoff_views.tcl
# Abstract, netlist and parasitics of the final layout
# ------------------------------------------------------------------

read_db $::env(HANDOFF_LAYOUT)

set design [[ord::get_db_block] getName]
set output $::env(HANDOFF_DIR)

# ==================================================================
# LEF abstract
# ==================================================================

set abstract $output/lef/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract.written

# TopMetal1 holds only the supply straps, which are the block's supply
# pins. The writer still covers that layer with an obstruction, which
# would hide the pins from the chip's grid, so that one is removed.
set handle [open $abstract.written]
set lines [split [read $handle] "\n"]
close $handle

set kept {}
set in_obstruction 0
set skipping 0
set removed 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skipping [expr {$layer eq "TopMetal1"}]
    incr removed $skipping
  }
  if {!$skipping} {
    lappend kept $line
  }
}

set handle [open $abstract w]
puts -nonewline $handle [join $kept "\n"]
close $handle
file delete $abstract.written
puts "handoff_views: $abstract written, $removed TopMetal1 obstruction removed"

# ==================================================================
# Netlist
# ==================================================================

set netlist $output/verilog/$design.v
write_verilog -remove_cells $::env(HANDOFF_FILL_CELLS) $netlist
puts "handoff_views: $netlist written"

# ==================================================================
# Parasitics
# ==================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)

set nominal $output/work/$design.spef
write_spef $nominal

# The kit's rules hold one model, so each corner's file is the nominal
# extraction with its capacitance unit scaled by the corner's factor.
set handle [open $nominal]
set text [read $handle]
close $handle

foreach {corner scale} $::env(HANDOFF_CAPACITANCE_SCALES) {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "handoff_views: no capacitance unit of 1 PF in $nominal"
  }
  set spef $output/spef/${design}_$corner.spef
  set handle [open $spef w]
  puts -nonewline $handle $scaled
  close $handle
  puts "handoff_views: $spef written, capacitance unit $scale PF"
}
