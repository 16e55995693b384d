# ------------------------------------------------------------------
# sprt_verifier_eco2.toml
# Sign-off configuration of the release 1.2 ECO
# ------------------------------------------------------------------

include  = ["signoff/sprt_verifier.limits.toml", "signoff/sprt_verifier.common.toml",
            "signoff/sprt_verifier_eco2.frozen.toml"]
name     = "sprt_verifier-eco2"
design   = "build/eco2/src/design.json"
patience = 3

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

# The patched copy and the ECO layout on release 1.1's, as make eco2
# builds them
[files]
synth = "build/eco2/flow/synth/sprt_verifier.v"
def   = "build/eco2/flow/results/ihp-sg13g2/sprt_verifier/base/6_final.def"
gds   = "build/eco2/flow/results/ihp-sg13g2/sprt_verifier/base/6_final.gds"

# ------------------------------------------------------------------
# Size of the ECO
# ------------------------------------------------------------------

# The cone of the STATUS.IDLE bit holds 33 cells in the patched
# netlist, and repair of the touched paths may add a few buffers. The
# start cells are locked and held, so none may move or change size.
# Rerouting reaches the changed nets and the neighbours that the router
# moves, about twice as many.
[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200
