#!/usr/bin/env python3
# ------------------------------------------------------------------
# spares_faults.py
# Copy of a layout with planted spare-cell faults
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares as spares

SWAPPED_BIT = 0
MOVE_X = 100.0
OTHER_TIE = {"sg13g2_tiehi": "sg13g2_tielo", "sg13g2_tielo": "sg13g2_tiehi"}


def stop(message):
    print(f"spares_faults: {message}")
    sys.exit(1)


class Edits:
    def __init__(self, layout):
        self.layout = layout
        self.removed = set()
        self.components = {}
        self.nets = {name: list(connections) for name, connections in layout.nets.items()}
        self.changed = set()

    def remove(self, name):
        self.removed.add(name)
        for pin in self.layout.masters[self.layout.components[name].master].pins:
            net = self.layout.pin_net.get((name, pin))
            if net is not None:
                self.nets[net].remove((name, pin))
                self.changed.add(net)

    def move_pin(self, connection, net):
        old = self.layout.pin_net[connection]
        self.nets[old].remove(connection)
        self.nets[net].append(connection)
        self.layout.pin_net[connection] = net
        self.changed.update((old, net))

    def rename_pin(self, connection, pin):
        net = self.layout.pin_net[connection]
        connections = self.nets[net]
        connections[connections.index(connection)] = (connection[0], pin)
        self.changed.add(net)


# ==================================================================
# Choice of clusters
# ==================================================================

def interior(key, clusters):
    column, row = key
    return all(neighbour in clusters for neighbour in
               ((column - 1, row), (column + 1, row), (column, row - 1), (column, row + 1)))


# Cells that no other cluster covers once these are gone
def uncovered_without(layout, plan, keys, centres, buckets):
    reach = 2 * plan.radius + max(plan.pitch)
    others = [centre for other, centre in centres.items()
              if other not in keys and any(math.dist(centre, centres[key]) <= reach for key in keys)]
    cells = set()
    for key in keys:
        column, row = (int(value // plan.radius) for value in centres[key])
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                cells.update(buckets.get((column + step_x, row + step_y), ()))
    return sum(1 for x, y in cells if min(math.dist((x, y), centre) for centre in others) > plan.radius)


def cell_buckets(layout, plan, cells):
    buckets = {}
    for component in cells:
        if component.x is None or component.name.startswith(plan.prefix + "_"):
            continue
        x, y = layout.centre(component)
        buckets.setdefault((int(x // plan.radius), int(y // plan.radius)), []).append((x, y))
    return buckets


def unused_input(layout, cells):
    for kind, component in cells.items():
        master = layout.masters[component.master]
        if master.is_tie() or spares.spare_outputs(layout, component):
            continue
        for pin in master.pins_of("INPUT"):
            if (component.name, pin) in layout.pin_net and pin != "CLK":
                return component.name, pin
    return None


def signal_net(layout, plan):
    for net, connections in layout.nets.items():
        if net.startswith(plan.prefix + "_") or layout.is_clock_net(net, plan.prefix + "_"):
            continue
        drivers = layout.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            continue
        driver = layout.components[drivers[0][0]]
        master = layout.masters[driver.master]
        if master.cell_class.startswith("CORE") and not master.is_tie() and not driver.name.startswith(plan.prefix):
            return net
    stop("no signal net driven by a standard cell")


def clock_net(layout, plan):
    best = None
    best_count = 0
    for net, connections in layout.nets.items():
        count = sum(1 for instance, pin in connections
                    if pin == "CLK" and instance != "PIN" and not instance.startswith(plan.prefix + "_"))
        if count > best_count:
            best, best_count = net, count
    if best is None:
        stop("no net drives a clock pin")
    return best


# ==================================================================
# Writing
# ==================================================================

def write_layout(layout, edits, path):
    text = layout.text
    out = []

    # Components
    count, body, offset = layout.section("COMPONENTS")
    start = text.rfind("\n", 0, offset) + 1
    out.append(text[:start])
    kept = [component for name, component in layout.components.items() if name not in edits.removed]
    out.append(f"COMPONENTS {len(kept)} ;\n")
    for component in kept:
        out.append(f"    {edits.components.get(component.name, component.text)} ;\n")
    end = re.search(r"^\s*END\s+COMPONENTS\b", text[offset:], re.M)
    components_end = offset + end.start()

    # Nets
    count, body, nets_offset = layout.section("NETS")
    nets_start = text.rfind("\n", 0, nets_offset) + 1
    out.append(text[components_end:nets_start])
    out.append(f"NETS {count} ;\n")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = spares.NET_HEAD.match(statement)
        name = head.group(1)
        if name in edits.changed:
            connections = " ".join(f"( {instance} {pin} )" for instance, pin in edits.nets[name])
            statement = f"- {name} {connections} {statement[head.end():]}".rstrip()
        out.append(f"    {statement} ;\n")
    end = re.search(r"^\s*END\s+NETS\b", text[nets_offset:], re.M)
    out.append(text[nets_offset + end.start():])
    Path(path).write_text("".join(out))


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--set", action="append", metavar="NAME=VALUE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--revision-loads", default=os.environ.get("REVISION_LOADS", ""))
    options = parser.parse_args()

    plan = spares.settings(options)
    masters = spares.read_lefs(options.lef)
    layout = spares.Layout(options.def_file, masters)

    # Faults go only where the layout passes, so that each one is told apart
    spares.quiet = True
    spares.run_checks(layout, plan, options.revision_loads)
    spares.quiet = False
    failing = spares.failing
    for name in ("coverage", "revision value"):
        if name in failing:
            stop(f"the layout already fails {name}, so a fault there cannot be told apart")
    clusters, _ = spares.find_spares(layout, plan)
    complete = {key: cells for key, cells in clusters.items() if set(cells) == set(plan.kinds)
                and not any(name.startswith(f"cluster {spares.cluster_name(key)}") for name in failing)}
    if len(complete) < 6:
        stop(f"{len(complete)} complete clusters, 6 needed")
    centres = {key: spares.cluster_centre(layout, cells) for key, cells in clusters.items()}
    buckets = cell_buckets(layout, plan, spares.standard_cells(layout))
    edits = Edits(layout)
    expected = []
    planted = []

    # Two neighbouring clusters deleted where they leave most cells
    # uncovered. One alone can leave none, where the pitch is below the
    # radius.
    candidates = [(key, (key[0] + 1, key[1])) for key in complete
                  if (key[0] + 1, key[1]) in complete and interior(key, clusters)
                  and interior((key[0] + 1, key[1]), clusters)]
    scored = sorted(((uncovered_without(layout, plan, pair, centres, buckets), pair) for pair in candidates), reverse=True)
    if not scored or scored[0][0] == 0:
        stop("no pair of clusters whose removal leaves a cell uncovered")
    count, deleted_pair = scored[0]
    for deleted in deleted_pair:
        for component in clusters[deleted].values():
            edits.remove(component.name)
        expected.append(f"FAIL cluster {spares.cluster_name(deleted)}:")
    expected.append("FAIL coverage:")
    names = " and ".join(spares.cluster_name(deleted) for deleted in deleted_pair)
    planted.append(f"clusters {names} deleted, {count} cells left uncovered")

    # Other faults each in a cluster of its own, away from the deleted ones
    others = sorted((key for key in complete
                     if all(abs(key[0] - deleted[0]) + abs(key[1] - deleted[1]) > 2 for deleted in deleted_pair)),
                    key=lambda key: (key[1], key[0]))
    others = others[::max(1, len(others) // 5)][:5]
    if len(others) < 5:
        stop("too few clusters for the faults")
    nand_cluster, moved_cluster, input_cluster, clock_cluster, tie_cluster = others

    # Both NAND2 of a cluster removed
    name = spares.cluster_name(nand_cluster)
    removed = [kind for kind, master in plan.kinds.items() if "_nand2_" in master]
    for kind in removed:
        edits.remove(clusters[nand_cluster][kind].name)
    expected.append(f"FAIL cluster {name} cells:")
    planted.append(f"cluster {name}: {' '.join(removed)} removed")

    # Cluster moved off its grid point, towards the middle of the grid
    name = spares.cluster_name(moved_cluster)
    east = moved_cluster[0] < plan.columns / 2
    shift = round(MOVE_X * layout.units) * (1 if east else -1)
    for component in clusters[moved_cluster].values():
        edits.components[component.name] = spares.PLACEMENT.sub(
            lambda match: f"+ {match.group(1)} ( {int(match.group(2)) + shift} {match.group(3)} ) {match.group(4)}",
            component.text, count=1)
    expected.append(f"FAIL cluster {name} centre:")
    planted.append(f"cluster {name} moved {MOVE_X:g} um {'east' if east else 'west'}")

    # Unused input on a signal net
    name = spares.cluster_name(input_cluster)
    connection = unused_input(layout, clusters[input_cluster])
    if connection is None:
        stop(f"cluster {name} has no unused spare input")
    net = signal_net(layout, plan)
    edits.move_pin(connection, net)
    expected.append(f"FAIL cluster {name} inputs:")
    planted.append(f"{spares.pin_text(connection)} moved onto {spares.plain(net)}")

    # Spare flop clock on the clock
    name = spares.cluster_name(clock_cluster)
    flop = clusters[clock_cluster]["flop"].name
    net = clock_net(layout, plan)
    edits.move_pin((flop, "CLK"), net)
    expected.append(f"FAIL cluster {name} flop:")
    planted.append(f"{spares.plain(flop)}/CLK moved onto {spares.plain(net)}")

    # One tie over its fanout, from inputs on the cluster's other ties
    name = spares.cluster_name(tie_cluster)
    ties = [component for component in clusters[tie_cluster].values() if masters[component.master].is_tie()]
    tie_nets = {}
    for tie in ties:
        pin = masters[tie.master].pins_of("OUTPUT")[0]
        tie_nets[tie.name] = layout.pin_net[(tie.name, pin)]
    target = max(ties, key=lambda tie: len(layout.loads(tie_nets[tie.name])))
    target_net = tie_nets[target.name]
    needed = plan.tie_fanout + 1 - len(layout.loads(target_net))
    spare_loads = [load for tie in ties if tie is not target for load in layout.loads(tie_nets[tie.name])]
    if needed > len(spare_loads):
        stop(f"cluster {name}: too few inputs to overload {spares.plain(target_net)}")
    for load in spare_loads[:needed]:
        edits.move_pin(load, target_net)
    expected.append(f"FAIL cluster {name} ties:")
    planted.append(f"{spares.plain(target_net)} given {plan.tie_fanout + 1} loads")

    # Revision pair broken
    bits = [bit for bit in range(8) if bit != SWAPPED_BIT and f"revision bit {bit} pair" not in failing
            and f"{spares.REVISION_ALT}{bit}" in layout.components]
    if not bits:
        stop("no revision pair that passes")
    alternate = f"{spares.REVISION_ALT}{bits[0]}"
    edits.remove(alternate)
    expected.append(f"FAIL revision bit {bits[0]} pair:")
    planted.append(f"{alternate} removed")

    # Revision bit of the other level, its neighbour swapped with it
    ties, _ = spares.find_revision_ties(layout, plan)
    bit_tie = ties.get(SWAPPED_BIT, [None])[0]
    bit_alt = layout.components.get(f"{spares.REVISION_ALT}{SWAPPED_BIT}")
    if bit_tie is None or bit_alt is None:
        stop(f"no revision pair on bit {SWAPPED_BIT}")
    for component in (bit_tie, bit_alt):
        master = OTHER_TIE[component.master]
        old_pin = masters[component.master].pins_of("OUTPUT")[0]
        new_pin = masters[master].pins_of("OUTPUT")[0]
        edits.components[component.name] = component.text.replace(f" {component.master} ", f" {master} ", 1)
        if (component.name, old_pin) in layout.pin_net:
            edits.rename_pin((component.name, old_pin), new_pin)
    expected.append("FAIL revision value:")
    planted.append(f"revision bit {SWAPPED_BIT}: tie and {spares.REVISION_ALT}{SWAPPED_BIT} swapped in level")

    write_layout(layout, edits, options.out)
    Path(options.expect).write_text("\n".join(expected) + "\n")
    for line in planted:
        print(f"spares_faults: {line}")
    print(f"spares_faults: {len(planted)} faults in {options.out}")


if __name__ == "__main__":
    main()
