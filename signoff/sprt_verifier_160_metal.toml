# ------------------------------------------------------------------
# sprt_verifier_160_metal.toml
# Sign-off configuration of the metal-only ECO at 160 MHz
# ------------------------------------------------------------------

include  = ["signoff/sprt_verifier_160.limits.toml", "signoff/sprt_verifier.common.toml", "signoff/sprt_verifier.grade_160.toml"]
name     = "sprt_verifier_160-metal"
design   = "build/eco_metal/src/designs/sprt_verifier_160.json"
patience = 3

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

# The start layout is this tree's own unless -D start=FOLDER names
# another, as make signoff-run-eco-metal does. The netlist is the one
# synthesized from the copy of the RTL that holds the new revision.
[vars]
start = "build/flow/results/ihp-sg13g2/sprt_verifier/base"
eco   = "build/eco_metal/flow"

[files]
synth = "$eco/synth/sprt_verifier.v"
def   = "$eco/results/ihp-sg13g2/sprt_verifier/base/6_final.def"
gds   = "$eco/results/ihp-sg13g2/sprt_verifier/base/6_final.gds"

# ------------------------------------------------------------------
# Frozen start layout
# ------------------------------------------------------------------

# Only wires and vias may change. Every cell, fill included, keeps its
# master, place and orientation, and the grid's straps on TopVia1 and
# TopMetal1 keep every shape.
[frozen]
start  = "$start/6_final.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
