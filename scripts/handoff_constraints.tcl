# ------------------------------------------------------------------
# handoff_constraints.tcl
# One mode's constraints as read on the final layout
# ------------------------------------------------------------------

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_LAYOUT)
read_spef $::env(HANDOFF_SPEF)

# The port delays count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc $::env(HANDOFF_OUTPUT)
