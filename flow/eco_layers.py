#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_layers.py
# Layers that differ between two routed DEF files
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"eco_layers: {message}")
    sys.exit(1)


# Cut layer of each via in the technology LEF and the DEF's own vias
def via_layers(lef_paths, def_text):
    cuts = {}
    routing = set()
    for path in lef_paths:
        text = Path(path).read_text(errors="replace")
        for name, kind in re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", text, re.M):
            if kind == "CUT":
                cuts[name] = "cut"
            elif kind == "ROUTING":
                routing.add(name)
    vias = {}
    for path in lef_paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
            layers = [layer for layer in re.findall(r"LAYER\s+(\S+)\s*;", body) if layer in cuts]
            if layers:
                vias[name] = layers[0]
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            layers = re.findall(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", body)
            rects = [layer for layer in re.findall(r"\+\s*RECT\s+(\S+)", body) if layer in cuts]
            if layers:
                vias[name] = layers[0]
            elif rects:
                vias[name] = rects[0]
    return vias, routing


# Wires and vias of every net, by layer: NETS and SPECIALNETS
def read_routing(text, vias, routing):
    shapes = collections.defaultdict(collections.Counter)
    for section in ("NETS", "SPECIALNETS"):
        found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
        if not found:
            fail(f"no {section} section")
        for statement in found.group(1).split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            net = statement.split()[1]
            for part in re.split(r"\b(?:ROUTED|FIXED|COVER|SHIELD|NEW)\b", statement)[1:]:
                words = part.split()
                if not words or words[0] not in routing:
                    continue
                layer = words[0]
                points = POINT.findall(part)
                tail = POINT.sub(" ", part).split()
                via = next((word for word in tail if word in vias), None)
                shapes[layer][(net, " ".join(words[1:3]), tuple(points))] += 1
                if via:
                    shapes[vias[via]][(net, via, tuple(points[-1:]))] += 1
    return shapes


def net_shapes(shapes):
    nets = collections.defaultdict(collections.Counter)
    for layer, counter in shapes.items():
        for key, count in counter.items():
            nets[key[0]][(layer, key[1:])] += count
    return nets


def read_components(text):
    found = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        fail("no COMPONENTS section")
    components = {}
    for statement in found.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = " ".join(words[2:])
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("start")
    parser.add_argument("final")
    options = parser.parse_args()

    start_text = Path(options.start).read_text()
    final_text = Path(options.final).read_text()
    vias, routing = via_layers(options.lef, start_text + final_text)

    start_cells = read_components(start_text)
    final_cells = read_components(final_text)
    changed_cells = sum(1 for name in set(start_cells) | set(final_cells)
                        if start_cells.get(name) != final_cells.get(name))
    print(f"cells: {changed_cells} added, removed, moved or resized "
          f"(base layers and Metal1 inside the cells {'changed' if changed_cells else 'unchanged'})")

    start_shapes = read_routing(start_text, vias, routing)
    final_shapes = read_routing(final_text, vias, routing)
    for layer in sorted(set(start_shapes) | set(final_shapes)):
        before = start_shapes.get(layer, collections.Counter())
        after = final_shapes.get(layer, collections.Counter())
        removed = sum((before - after).values())
        added = sum((after - before).values())
        state = "changed" if removed or added else "unchanged"
        print(f"{layer:10s} {state:9s} {removed:7d} shapes removed {added:7d} added")

    start_nets = net_shapes(start_shapes)
    final_nets = net_shapes(final_shapes)
    changed_nets = sorted(name for name in set(start_nets) | set(final_nets)
                          if start_nets.get(name) != final_nets.get(name))
    print(f"nets: {len(changed_nets)} with changed wiring")
    for name in changed_nets:
        print(f"    {name}")


if __name__ == "__main__":
    main()
