#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_frozen.py
# Frozen table of the ECO's sign-off configuration
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    removed = sorted({line.strip() for line in Path(options.removed).read_text().splitlines() if line.strip()})
    if not removed:
        print("eco_frozen: the ECO removed no cell")
        sys.exit(1)
    names = ",\n".join(f'    "{name}"' for name in removed)
    Path(options.out).write_text(f"""# ------------------------------------------------------------------
# {Path(options.out).name}
# Frozen release database of the ECO, written by flow/eco_frozen.py
# ------------------------------------------------------------------

# Start cells may not move or go, pins and outline stay, and the
# grid's straps and pins on TopVia1 and TopMetal1 keep every shape. The
# exceptions are the {len(removed)} gates of the release netlist whose
# only loads were the replaced cones: the ECO removes them as dead logic.
[frozen]
start  = "{options.start}"
keep   = ["pins", "pin_order", "outline", "placement"]
layers = ["TopVia1", "TopMetal1"]
reason = "dead gates of the cones that the patched netlist replaces"
except = [
{names}
]
""")
    print(f"eco_frozen: {len(removed)} removed cells in {options.out}")


if __name__ == "__main__":
    main()
