# ------------------------------------------------------------------
# place_abstract.tcl
# Abstract of the placed layout, for its pins
# ------------------------------------------------------------------

# The wiring is not yet there, so only the outline and the pins compare
# with a hand-off abstract. Its obstructions are those of the placement.
read_db $::env(PLACE_LAYOUT)
write_abstract_lef -bloat_occupied_layers $::env(PLACE_ABSTRACT)
