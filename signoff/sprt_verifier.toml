# ------------------------------------------------------------------
# sprt_verifier.toml
# Sign-off configuration of the sequential verifier
# ------------------------------------------------------------------

include  = "signoff/sprt_verifier.limits.toml"
design   = "design.json"
patience = 3

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

[files]
synth = "build/flow/synth/sprt_verifier.v"
def   = "build/flow/results/ihp-sg13g2/sprt_verifier/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/sprt_verifier/base/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains after the floorplan"
