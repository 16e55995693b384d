# ------------------------------------------------------------------
# sprt_verifier.toml
# Sign-off configuration of the sequential verifier at 137 MHz
# ------------------------------------------------------------------

include  = ["signoff/sprt_verifier.limits.toml", "signoff/sprt_verifier.common.toml", "signoff/sprt_verifier.grade_137.toml"]
design   = "design.json"
patience = 3

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

# The flow's build folder; -D flow=FOLDER judges another build.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/sprt_verifier.v"
def   = "$flow/results/ihp-sg13g2/sprt_verifier/base/6_final.def"
gds   = "$flow/results/ihp-sg13g2/sprt_verifier/base/6_final.gds"
