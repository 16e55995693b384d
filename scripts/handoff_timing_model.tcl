# ------------------------------------------------------------------
# handoff_timing_model.tcl
# Liberty view of the final layout at one corner
# ------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)

# ==================================================================
# Layout at one corner
# ==================================================================

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_LAYOUT)
read_spef $::env(HANDOFF_SPEF)

# ==================================================================
# Functional constraints
# ==================================================================

# The inputs' driving cell is left out, because the model would count
# its delay into every arc, on top of the chip's own driver.
set source_handle [open $::env(HANDOFF_SDC)]
set lines [split [read $source_handle] "\n"]
close $source_handle

set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "handoff_timing_model: set_driving_cell continues on the next line"
    }
    incr dropped
    continue
  }
  lappend kept $line
}

set model_sdc $::env(HANDOFF_WORK)/model_$corner.sdc
set model_handle [open $model_sdc w]
puts -nonewline $model_handle [join $kept "\n"]
close $model_handle
puts "handoff_timing_model: $dropped set_driving_cell lines left out of $model_sdc"

# The port delays count from the built tree.
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ==================================================================
# Model
# ==================================================================

write_timing_model -library_name sprt_verifier_$corner -cell_name sprt_verifier $::env(HANDOFF_OUTPUT)
