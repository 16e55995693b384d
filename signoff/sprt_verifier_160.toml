# ------------------------------------------------------------------
# sprt_verifier_160.toml
# Sign-off configuration of the sequential verifier at 160 MHz
# ------------------------------------------------------------------

include  = ["signoff/sprt_verifier_160.limits.toml", "signoff/sprt_verifier.common.toml", "signoff/sprt_verifier.grade_160.toml"]
design   = "designs/sprt_verifier_160.json"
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
