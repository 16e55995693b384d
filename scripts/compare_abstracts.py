#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_abstracts.py
# Outline, pins and obstructions of two LEF abstracts
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

passed = 0
failed = 0


def report(ok, name, detail):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name}: {detail}")
    else:
        failed += 1
        print(f"FAIL {name}: {detail}")


# Size, pins and obstructions of the one macro; antenna figures apart
def read_abstract(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        print(f"FAIL read: no MACRO in {path}")
        print("compare_abstracts: 0 passed, 1 failed")
        sys.exit(1)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", body, re.M)
    pins = {}
    antennas = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in pin_body.splitlines() if line.strip()]
        pins[name] = [line for line in lines if not line.startswith("ANTENNA")]
        antennas[name] = [line for line in lines if line.startswith("ANTENNA")]
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    obs = [" ".join(line.split()) for line in obstruction.group(1).splitlines() if line.strip()] if obstruction else []
    return macro.group(1), size.group(1) if size else None, pins, antennas, obs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("eco")
    options = parser.parse_args()

    name_a, size_a, pins_a, antennas_a, obs_a = read_abstract(options.release)
    name_b, size_b, pins_b, antennas_b, obs_b = read_abstract(options.eco)

    report(name_a == name_b, "macro", f"{name_b} (release {name_a})")
    report(size_a is not None and size_a == size_b, "outline", f"{size_b} (release {size_a})")
    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    report(not missing and not extra, "pin names",
           f"{len(pins_b)} pins, {len(missing)} missing, {len(extra)} new" +
           (f" (first {(missing + extra)[0]})" if missing or extra else ""))
    changed = [name for name in pins_a if name in pins_b and pins_a[name] != pins_b[name]]
    report(not changed, "pin shapes",
           f"{len(changed)} pins differ in direction, use, layer or shape" + (f" (first {changed[0]})" if changed else ""))
    report(obs_a == obs_b, "obstructions", f"{len(obs_b)} lines, {'equal' if obs_a == obs_b else 'different'}")
    antenna_changed = sorted(name for name in antennas_a if antennas_a[name] != antennas_b.get(name))
    print(f"NOTE antenna figures differ on {len(antenna_changed)} pins" +
          (f": {' '.join(antenna_changed[:8])}" if antenna_changed else ""))
    print(f"compare_abstracts: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
