# ------------------------------------------------------------------
# sprt_verifier_eco2.frozen.toml
# Frozen release database of the ECO, written by flow/eco_frozen.py
# ------------------------------------------------------------------

# Start cells may not move or go, pins and outline stay, and the
# grid's straps and pins on TopVia1 and TopMetal1 keep every shape. The
# exceptions are the 2 gates of the release netlist whose
# only loads were the replaced cones: the ECO removes them as dead logic.
[frozen]
start  = "build/eco/flow/results/ihp-sg13g2/sprt_verifier/base/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
layers = ["TopVia1", "TopMetal1"]
reason = "dead gates of the cones that the patched netlist replaces"
except = [
    "hold19325",
    "u_scheduler._15786_"
]
