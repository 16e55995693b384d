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


# Edge and centre along it of a pin's first shape, from its lines
def pin_place(lines, width, height):
    layer = None
    for line in lines:
        field = line.split()
        if field[0] == "LAYER":
            layer = field[1]
        elif field[0] == "RECT" and layer:
            x0, y0, x1, y1 = (float(value) for value in field[1:5])
            if abs(x0) < 1e-6:
                return "west", (y0 + y1) / 2, layer
            if abs(x1 - width) < 1e-6:
                return "east", (y0 + y1) / 2, layer
            if abs(y0) < 1e-6:
                return "south", (x0 + x1) / 2, layer
            if abs(y1 - height) < 1e-6:
                return "north", (x0 + x1) / 2, layer
            return "none", 0.0, layer
    return "none", 0.0, layer


def kind(lines):
    return [line for line in lines if line.split()[0] in ("DIRECTION", "USE")]


def edges_of(pins, size):
    width, height = (float(value) for value in size.split("BY"))
    places = {name: pin_place(lines, width, height) for name, lines in pins.items()}
    edges = {}
    for name, (edge, along, _) in places.items():
        edges.setdefault(edge, []).append((along, name))
    return places, {edge: [name for _, name in sorted(members)] for edge, members in edges.items()}


# A new outline keeps every pin's name, direction, use, layer and edge
# and the order of the pins along each edge. Their places may move.
def compare_follow(size_a, pins_a, size_b, pins_b, moved_path):
    report(size_a is not None and size_b is not None, "outline", f"{size_b} (release {size_a})")
    if size_a is None or size_b is None:
        return
    common = [name for name in pins_a if name in pins_b]
    changed = [name for name in common if kind(pins_a[name]) != kind(pins_b[name])]
    report(not changed, "pin directions",
           f"{len(changed)} pins differ in direction or use" + (f" (first {changed[0]})" if changed else ""))

    # The supply pins are the grid's straps, which follow the outline.
    supply = {name for name in common
              if any(line.startswith(("USE POWER", "USE GROUND")) for line in pins_a[name])}
    print(f"NOTE supply pins {' '.join(sorted(supply))}: straps drawn for the new outline")
    pins_a = {name: lines for name, lines in pins_a.items() if name not in supply}
    pins_b = {name: lines for name, lines in pins_b.items() if name not in supply}
    common = [name for name in common if name not in supply]
    places_a, edges_a = edges_of(pins_a, size_a)
    places_b, edges_b = edges_of(pins_b, size_b)
    layers = [name for name in common if places_a[name][2] != places_b[name][2]]
    report(not layers, "pin layers",
           f"{len(layers)} pins on another layer" + (f" (first {layers[0]}, {places_b[layers[0]][2]})" if layers else ""))
    moved_edge = [name for name in common if places_a[name][0] != places_b[name][0]]
    counts = ", ".join(f"{edge} {len(edges_b.get(edge, []))}" for edge in ("west", "east", "south", "north"))
    report(not moved_edge and "none" not in edges_b, "pin edges",
           f"{len(moved_edge)} pins on another edge" +
           (f" (first {moved_edge[0]}, {places_a[moved_edge[0]][0]} to {places_b[moved_edge[0]][0]})" if moved_edge
            else f"; {counts}"))
    disordered = []
    for edge, names in edges_a.items():
        kept = [name for name in names if name in places_b and places_b[name][0] == edge]
        order_b = [name for name in edges_b.get(edge, []) if name in kept]
        if kept != order_b:
            first = next(index for index, (x, y) in enumerate(zip(kept, order_b)) if x != y)
            disordered.append(f"{edge} from {kept[first]}")
    report(not disordered, "pin order",
           f"another order on {', '.join(disordered)}" if disordered else "every edge in the release's order")

    # Moves along each edge
    rows = ["pin\tedge\trelease_um\tnew_um\tmove_um"]
    for edge in ("west", "east", "south", "north"):
        names = [name for name in edges_a.get(edge, []) if name in places_b and places_b[name][0] == edge]
        if not names:
            continue
        shifts = [places_b[name][1] - places_a[name][1] for name in names]
        still = sum(1 for shift in shifts if abs(shift) < 1e-6)
        print(f"NOTE {edge}: {len(names)} pins at {places_b[names[0]][1]:.2f} to {places_b[names[-1]][1]:.2f} um "
              f"(release {places_a[names[0]][1]:.2f} to {places_a[names[-1]][1]:.2f}), {len(names) - still} moved "
              f"by {min(shifts):+.2f} to {max(shifts):+.2f} um")
        rows += [f"{name}\t{edge}\t{places_a[name][1]:.2f}\t{places_b[name][1]:.2f}\t{shift:+.2f}"
                 for name, shift in zip(names, shifts)]
    if moved_path:
        Path(moved_path).write_text("\n".join(rows) + "\n")
        print(f"NOTE moves of every pin in {moved_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("new")
    parser.add_argument("--follow", action="store_true",
                        help="a new outline: pins keep name, direction, layer, edge and order")
    parser.add_argument("--moved", help="list of every pin's move, with --follow")
    options = parser.parse_args()

    name_a, size_a, pins_a, antennas_a, obs_a = read_abstract(options.release)
    name_b, size_b, pins_b, antennas_b, obs_b = read_abstract(options.new)

    report(name_a == name_b, "macro", f"{name_b} (release {name_a})")
    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    if options.follow:
        report(not missing and not extra, "pin names",
               f"{len(pins_b)} pins, {len(missing)} missing, {len(extra)} new" +
               (f" (first {(missing + extra)[0]})" if missing or extra else ""))
        compare_follow(size_a, pins_a, size_b, pins_b, options.moved)
        print(f"NOTE obstructions: {len(obs_b)} lines (release {len(obs_a)}), drawn for the new outline")
    else:
        report(size_a is not None and size_a == size_b, "outline", f"{size_b} (release {size_a})")
        report(not missing and not extra, "pin names",
               f"{len(pins_b)} pins, {len(missing)} missing, {len(extra)} new" +
               (f" (first {(missing + extra)[0]})" if missing or extra else ""))
        changed = [name for name in pins_a if name in pins_b and pins_a[name] != pins_b[name]]
        report(not changed, "pin shapes",
               f"{len(changed)} pins differ in direction, use, layer or shape" +
               (f" (first {changed[0]})" if changed else ""))
        report(obs_a == obs_b, "obstructions", f"{len(obs_b)} lines, {'equal' if obs_a == obs_b else 'different'}")
    antenna_changed = sorted(name for name in antennas_a if antennas_a[name] != antennas_b.get(name))
    print(f"NOTE antenna figures differ on {len(antenna_changed)} pins" +
          (f": {' '.join(antenna_changed[:8])}" if antenna_changed else ""))
    print(f"compare_abstracts: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
