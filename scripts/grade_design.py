#!/usr/bin/env python3
# ------------------------------------------------------------------
# grade_design.py
# Design description of a speed grade, from the block's own
# ------------------------------------------------------------------

"""Write the design description of a speed grade.

The block's own description (design.json) is that of the 137 MHz grade.
A grade's copy differs only in the compute clock's period and target,
which the sign-off's bench and timing checks read from it, so it is
generated from the block's own and never edited by hand.

    grade_design.py --period 6.25 --output designs/sprt_verifier_160.json
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not 0.0 < args.period < 100.0:
        sys.exit(f"grade_design: period {args.period} ns is out of range")
    with open(args.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.source} has {len(clocks)} clocks on port {args.clock}")
    if design["clocks"][0] is not clocks[0]:
        sys.exit(f"grade_design: {args.clock} is not the first clock of {args.source}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    # Written whole and then moved, since a sign-off may read the file
    # while CI writes it again.
    partial = f"{args.output}.partial"
    with open(partial, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    os.replace(partial, args.output)
    print(f"grade_design: {args.output} with {args.clock} at {args.period} ns")


if __name__ == "__main__":
    main()
