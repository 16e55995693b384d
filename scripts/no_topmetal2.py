#!/usr/bin/env python3
# ------------------------------------------------------------------
# no_topmetal2.py
# No shape on TopMetal2 in a GDS
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

passed = 0
failed = 0


def report(ok, name, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"no_topmetal2: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


# Layer and datatype of every purpose of a metal, from the kit's layer table
def kit_layers(metal):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        report(False, "layers", "PDK_ROOT is not set")
        finish()
    table = Path(pdk, LAYER_PROPERTIES)
    try:
        root = ElementTree.parse(table).getroot()
    except (OSError, ElementTree.ParseError) as error:
        report(False, "layers", f"cannot read {table}: {error}")
        finish()
    layers = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name.startswith(f"{metal}.") and source:
            layers[(int(source.group(1)), int(source.group(2)))] = name
    if not layers:
        report(False, "layers", f"{table} has no {metal}")
        finish()
    return layers


# ==================================================================
# Test layouts
# ==================================================================

def drawing_layer(metal):
    for (layer, datatype), name in kit_layers(metal).items():
        if name == f"{metal}.drawing":
            return db.LayerInfo(layer, datatype)
    report(False, "layers", f"no {metal}.drawing")
    finish()


def write_sample(output):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_sample")
    for step, metal in enumerate(["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]):
        box = db.DBox(0, 4 * step, 40, 4 * step + 2)
        top.shapes(layout.layer(drawing_layer(metal))).insert(box)
    layout.write(str(output))


def add_box(output, source):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    top.shapes(layout.layer(drawing_layer("TopMetal2"))).insert(db.DBox(10, 10, 20, 20))
    layout.write(str(output))


# ==================================================================
# Check
# ==================================================================

def check(path):
    if not path.is_file():
        report(False, "gds", f"no file {path}")
        finish()
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        report(False, "gds", f"cannot read {path}: {error}")
        finish()
    if not layout.top_cells():
        report(False, "gds", f"{path} has no top cell")
        finish()

    def shapes_on(layers):
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            name = layers.get((info.layer, info.datatype))
            if name:
                count = sum(cell.shapes(index).size() for cell in layout.each_cell())
                if count:
                    counts[name] = counts.get(name, 0) + count
        return counts

    # The grid is on TopMetal1, so a layout without it is not read with
    # the kit's layer numbers and would pass for the wrong reason.
    grid = shapes_on(kit_layers("TopMetal1"))
    report(bool(grid), "layer numbers", f"{sum(grid.values())} shapes on TopMetal1")

    found = shapes_on(kit_layers("TopMetal2"))
    detail = ", ".join(f"{count} on {name}" for name, count in sorted(found.items()))
    report(not found, "topmetal2", detail or f"no shape in {layout.cells()} cells of {path.name}")
    finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path, nargs="?")
    parser.add_argument("--write-sample", type=Path, metavar="OUTPUT", help="write a small clean layout")
    parser.add_argument("--add-box", type=Path, metavar="OUTPUT", help="write a copy of GDS with a TopMetal2 box")
    arguments = parser.parse_args()

    if arguments.write_sample:
        write_sample(arguments.write_sample)
    elif arguments.add_box and arguments.gds:
        add_box(arguments.add_box, arguments.gds)
    elif arguments.gds:
        check(arguments.gds)
    else:
        parser.error("a GDS is needed")


if __name__ == "__main__":
    main()
