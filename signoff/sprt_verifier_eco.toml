# ------------------------------------------------------------------
# sprt_verifier_eco.toml
# Sign-off configuration of the release 1.1 ECO
# ------------------------------------------------------------------

include  = ["signoff/sprt_verifier.limits.toml", "signoff/sprt_verifier.common.toml",
            "signoff/sprt_verifier_eco.frozen.toml"]
name     = "sprt_verifier-eco"
design   = "build/eco/src/design.json"
patience = 3

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

# The patched copy and the ECO layout, as make eco builds them
[files]
synth = "build/eco/flow/synth/sprt_verifier.v"
def   = "build/eco/flow/results/ihp-sg13g2/sprt_verifier/base/6_final.def"
gds   = "build/eco/flow/results/ihp-sg13g2/sprt_verifier/base/6_final.gds"

# ------------------------------------------------------------------
# Size of the ECO
# ------------------------------------------------------------------

# The patched netlist's cones hold 495 cells, and the new registers
# and gates bring 6 more with their leaf buffers. Repair of the touched
# paths may add up to a tenth. The start cells are locked and held, so
# none may move or change size. Rerouting reaches the changed nets and
# the neighbours that the router moves, about twice as many.
[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_removed"
max    = 450

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1500
