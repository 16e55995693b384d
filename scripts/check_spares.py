#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py
# Spare-cell grid and revision cells of a layout
# ------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

SETTINGS = ["SPARE_PREFIX", "SPARE_CELLS", "SPARE_REQUIRED", "SPARE_GRID_ORIGIN", "SPARE_GRID_PITCH",
            "SPARE_GRID_SIZE", "SPARE_CENTRE_TOLERANCE", "SPARE_RADIUS", "SPARE_SHARE",
            "SPARE_TIE_FANOUT", "REVISION_TIE_CELLS", "REVISION_PAIR_DISTANCE", "REVISION_EXPECTED"]

REVISION_ALT    = "revision_alt_"
NON_CELL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
NON_CELL_CLASS  = {"CORE WELLTAP", "CORE SPACER", "ENDCAP"}
SCAN_PINS       = {"SCD", "SCE", "SE", "SI", "TE"}
CHAIN_DEPTH     = 4

passed = 0
failed = 0
failing = set()
quiet = False


def report(ok, name, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
        failing.add(name)
    if not quiet:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def finish():
    print(f"check_spares: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


def fatal(name, detail):
    global quiet
    quiet = False
    report(False, name, detail)
    finish()


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def microns(value):
    return f"{value:.2f}"


# ==================================================================
# Settings
# ==================================================================

class Plan:
    def __init__(self, values):
        missing = [name for name in SETTINGS if not values.get(name, "").strip()]
        if missing:
            fatal("settings", f"not set: {' '.join(missing)}")
        try:
            self.prefix = values["SPARE_PREFIX"].strip()
            self.kinds = {}
            for entry in values["SPARE_CELLS"].split():
                kind, master = entry.split(":")
                self.kinds[kind] = master
            self.required = values["SPARE_REQUIRED"].split()
            self.origin = self.pair(values["SPARE_GRID_ORIGIN"], float)
            self.pitch = self.pair(values["SPARE_GRID_PITCH"], float)
            self.columns, self.rows = self.pair(values["SPARE_GRID_SIZE"], int)
            self.tolerance = float(values["SPARE_CENTRE_TOLERANCE"])
            self.radius = float(values["SPARE_RADIUS"])
            self.share = self.pair(values["SPARE_SHARE"], float)
            self.tie_fanout = int(values["SPARE_TIE_FANOUT"])
            self.revision_pattern = values["REVISION_TIE_CELLS"].strip()
            self.pair_distance = float(values["REVISION_PAIR_DISTANCE"])
            self.revision_expected = int(values["REVISION_EXPECTED"], 0)
        except ValueError as error:
            fatal("settings", f"not understood: {error}")
        if not self.kinds or not self.required:
            fatal("settings", "SPARE_CELLS or SPARE_REQUIRED is empty")
        kinds = "|".join(re.escape(kind) for kind in sorted(self.kinds, key=len, reverse=True))
        self.name_form = re.compile(rf"^{re.escape(self.prefix)}_c(\d\d)_r(\d\d)_({kinds})$")

    @staticmethod
    def pair(text, kind):
        fields = text.split()
        if len(fields) != 2:
            raise ValueError(f"'{text}' is not two numbers")
        return kind(fields[0]), kind(fields[1])

    def grid_point(self, column, row):
        return self.origin[0] + column * self.pitch[0], self.origin[1] + row * self.pitch[1]


# ==================================================================
# LEF
# ==================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.size = None
        self.pins = {}

    def pins_of(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    def is_tie(self):
        return not self.pins_of("INPUT") and len(self.pins_of("OUTPUT")) == 1 and "tie" in self.name

    def tie_level(self):
        return 1 if "tiehi" in self.name else 0

    def is_repeater(self):
        return bool(re.search(r"_(buf|inv)_\d+$", self.name)) and len(self.pins_of("INPUT")) == 1 \
            and len(self.pins_of("OUTPUT")) == 1

    def inverts(self):
        return "_inv_" in self.name


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            fatal("lef", f"cannot read {path}: {error}")
        master = None
        pin = None
        for number, line in enumerate(lines, 1):
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO" and len(fields) >= 2:
                master = Master(fields[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif keyword == "END" and len(fields) >= 2 and fields[1] == master.name:
                if master.size is None:
                    fatal("lef", f"{path}:{number}: macro {master.name} has no SIZE")
                master = None
            elif keyword == "END" and pin is not None and len(fields) >= 2 and fields[1] == pin:
                pin = None
            elif keyword == "PIN" and len(fields) >= 2:
                pin = fields[1]
                master.pins[pin] = ["INPUT", "SIGNAL"]
            elif keyword == "CLASS" and pin is None:
                master.cell_class = " ".join(field for field in fields[1:] if field != ";")
            elif keyword == "SIZE" and pin is None:
                try:
                    master.size = (float(fields[1]), float(fields[3]))
                except (IndexError, ValueError):
                    fatal("lef", f"{path}:{number}: SIZE not understood: {line.strip()}")
            elif keyword == "DIRECTION" and pin is not None:
                master.pins[pin][0] = fields[1]
            elif keyword == "USE" and pin is not None:
                master.pins[pin][1] = fields[1]
    if not masters:
        fatal("lef", "no MACRO in " + " ".join(paths))
    return masters


# ==================================================================
# DEF
# ==================================================================

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b")
HALO      = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
NET_HEAD  = re.compile(r"-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+\s*(?:\+\s*SYNTHESIZED\s*)?\))*)\s*")
CONNECT   = re.compile(r"\(\s*([^()\s]+)\s+([^()\s]+)")
PORT      = re.compile(r"-\s+(\S+)")


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "halo", "text")

    def __init__(self, name, master, x, y, orient, halo, text):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.halo = halo
        self.text = text


class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        try:
            self.text = Path(path).read_text(errors="replace")
        except OSError as error:
            fatal("def", f"cannot read {path}: {error}")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        if not units:
            fatal("def", f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        self.components = {}
        self.nets = {}
        self.clock_nets = set()
        self.ports = {}
        self.read_components()
        self.read_ports()
        self.read_nets()

    def section(self, keyword, required=True):
        start = re.search(rf"^\s*{keyword}\s+(\d+)\s*;", self.text, re.M)
        end = re.search(rf"^\s*END\s+{keyword}\b", self.text, re.M)
        if not start or not end or end.start() < start.end():
            if required:
                fatal("def", f"{self.path}: no {keyword} section")
            return 0, "", start.end() if start else 0
        return int(start.group(1)), self.text[start.end():end.start()], start.end()

    def statements(self, keyword, required=True):
        count, body, offset = self.section(keyword, required)
        statements = [statement.strip() for statement in body.split(";")]
        statements = [statement for statement in statements if statement]
        if len(statements) != count:
            fatal("def", f"{self.path}: {keyword} declares {count}, holds {len(statements)}")
        return statements

    def read_components(self):
        for statement in self.statements("COMPONENTS"):
            head = COMPONENT.match(statement)
            if not head:
                fatal("def", f"component not understood: {statement[:120]}")
            name, master = head.group(1), head.group(2)
            if master not in self.masters:
                fatal("def", f"{plain(name)}: master {master} is in no LEF given")
            x = y = None
            orient = "N"
            placement = PLACEMENT.search(statement, head.end())
            if placement:
                x, y, orient = int(placement.group(2)), int(placement.group(3)), placement.group(4)
            elif re.search(r"\b(PLACED|FIXED|COVER)\b", statement):
                fatal("def", f"placement not understood: {statement[:120]}")
            halo = HALO.search(statement, head.end())
            halo = tuple(int(value) for value in halo.groups()) if halo else None
            self.components[name] = Component(name, master, x, y, orient, halo, statement)

    def read_ports(self):
        for statement in self.statements("PINS", required=False):
            head = PORT.match(statement)
            if not head:
                fatal("def", f"pin not understood: {statement[:120]}")
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            self.ports[head.group(1)] = (direction.group(1) if direction else "INPUT",
                                         use.group(1) if use else "SIGNAL")

    def read_nets(self):
        self.pin_net = {}
        for statement in self.statements("NETS"):
            head = NET_HEAD.match(statement)
            if not head or (head.end() < len(statement) and statement[head.end()] != "+"):
                fatal("def", f"net not understood: {statement[:120]}")
            name = head.group(1)
            connections = CONNECT.findall(head.group(2))
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                component = self.components.get(instance)
                if component is None:
                    fatal("def", f"net {plain(name)}: no component {plain(instance)}")
                if pin not in self.masters[component.master].pins:
                    fatal("def", f"net {plain(name)}: {plain(instance)} ({component.master}) has no pin {pin}")
                self.pin_net[(instance, pin)] = name
            self.nets[name] = connections
            if re.search(r"\+\s*USE\s+CLOCK\b", statement[head.end():head.end() + 400]):
                self.clock_nets.add(name)

    # Centre and outline in um
    def box(self, component):
        width, height = self.masters[component.master].size
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = component.x / self.units
        y0 = component.y / self.units
        return x0, y0, x0 + width, y0 + height

    def centre(self, component):
        x0, y0, x1, y1 = self.box(component)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def direction(self, connection):
        instance, pin = connection
        if instance == "PIN":
            port_direction = self.ports.get(pin, ("INPUT", "SIGNAL"))[0]
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port_direction, "INOUT")
        direction = self.masters[self.components[instance].master].pins[pin][0]
        return "OUTPUT" if direction.startswith("OUTPUT") else direction

    def drivers(self, net):
        return [connection for connection in self.nets.get(net, ())
                if self.direction(connection) in ("OUTPUT", "INOUT")]

    def loads(self, net, besides=None):
        return [connection for connection in self.nets.get(net, ())
                if connection != besides and self.direction(connection) in ("INPUT", "INOUT")]

    def is_clock_net(self, net, prefix):
        if net in self.clock_nets:
            return True
        for instance, pin in self.nets.get(net, ()):
            if instance == "PIN":
                if self.ports.get(pin, ("", ""))[1] == "CLOCK":
                    return True
            elif (pin == "CLK" or pin == "GCLK" or pin.endswith("_CLK")) and not instance.startswith(prefix):
                return True
        return False


def pin_text(connection):
    instance, pin = connection
    return f"port {plain(pin)}" if instance == "PIN" else f"{plain(instance)}/{pin}"


def listed(items, limit=4):
    items = list(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


# ==================================================================
# Clusters
# ==================================================================

def find_spares(layout, plan):
    clusters = {}
    strays = []
    prefix = plan.prefix + "_"
    for name, component in layout.components.items():
        if not name.startswith(prefix):
            continue
        form = plan.name_form.match(name)
        if not form:
            strays.append(name)
            continue
        key = (int(form.group(1)), int(form.group(2)))
        clusters.setdefault(key, {})[form.group(3)] = component
    return clusters, strays


def cluster_name(key):
    return f"c{key[0]:02d}_r{key[1]:02d}"


def macro_boxes(layout):
    boxes = []
    for component in layout.components.values():
        if not layout.masters[component.master].cell_class.startswith("BLOCK") or component.x is None:
            continue
        left, bottom, right, top = (value / layout.units for value in component.halo or (0, 0, 0, 0))
        x0, y0, x1, y1 = layout.box(component)
        boxes.append((component, x0 - left, y0 - bottom, x1 + right, y1 + top))
    return boxes


def blocking_macro(boxes, point):
    for component, x0, y0, x1, y1 in boxes:
        if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
            return component
    return None


def check_macro_halos(layout):
    macros = [component for component in layout.components.values()
              if layout.masters[component.master].cell_class.startswith("BLOCK")]
    bare = [plain(component.name) for component in macros if component.halo is None]
    unplaced = [plain(component.name) for component in macros if component.x is None]
    report(not bare and not unplaced, "macros",
           f"{len(macros)} macros" + (f", without HALO: {listed(bare)}" if bare else "") +
           (f", not placed: {listed(unplaced)}" if unplaced else ""))


def check_grid(layout, plan, clusters):
    rows = {}
    boxes = macro_boxes(layout)
    for row in range(plan.rows):
        for column in range(plan.columns):
            key = (column, row)
            point = plan.grid_point(column, row)
            macro = blocking_macro(boxes, point)
            where = f"grid point ({microns(point[0])}, {microns(point[1])})"
            if macro and key in clusters:
                report(False, f"cluster {cluster_name(key)}", f"{where} is inside the halo of {plain(macro.name)}")
                status = "inside macro halo"
            elif macro:
                report(True, f"cluster {cluster_name(key)}", f"none, {where} is inside the halo of {plain(macro.name)}")
                status = f"blocked by {plain(macro.name)}"
            elif key in clusters:
                report(True, f"cluster {cluster_name(key)}", f"at {where}")
                status = "placed"
            else:
                report(False, f"cluster {cluster_name(key)}", f"missing at {where}")
                status = "missing"
            rows[key] = status
    off_grid = sorted(key for key in clusters if key[0] >= plan.columns or key[1] >= plan.rows)
    for key in off_grid:
        report(False, f"cluster {cluster_name(key)}", f"outside the {plan.columns} x {plan.rows} grid")
        rows[key] = "outside grid"
    return rows


def check_cells(layout, plan, key, cells):
    missing = [kind for kind in plan.kinds if kind not in cells]
    wrong = [f"{kind} is {cells[kind].master}" for kind in plan.kinds
             if kind in cells and cells[kind].master != plan.kinds[kind]]
    masters = {component.master for component in cells.values()}
    absent = [master for master in plan.required if master not in masters]
    unplaced = [kind for kind, component in cells.items() if component.x is None]
    problems = []
    if missing:
        problems.append(f"missing {' '.join(missing)}")
    if wrong:
        problems.append(", ".join(wrong))
    if absent:
        problems.append(f"no {' '.join(absent)}")
    if unplaced:
        problems.append(f"not placed: {' '.join(unplaced)}")
    report(not problems, f"cluster {cluster_name(key)} cells",
           "; ".join(problems) if problems else f"{len(cells)} cells, every planned kind")


def cluster_centre(layout, cells):
    centres = [layout.centre(component) for component in cells.values() if component.x is not None]
    if not centres:
        return None
    return sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres)


def check_centre(layout, plan, key, centre):
    point = plan.grid_point(*key)
    if centre is None:
        report(False, f"cluster {cluster_name(key)} centre", "no placed cell")
        return None
    offset = math.dist(centre, point)
    report(offset <= plan.tolerance, f"cluster {cluster_name(key)} centre",
           f"({microns(centre[0])}, {microns(centre[1])}), {offset:.1f} um from its grid point "
           f"(limit {plan.tolerance:g})")
    return offset


def spare_outputs(layout, component):
    loads = []
    for pin in layout.masters[component.master].pins_of("OUTPUT"):
        net = layout.pin_net.get((component.name, pin))
        if net is not None:
            loads += [(pin, net, load) for load in layout.loads(net, (component.name, pin))]
    return loads


def check_inputs(layout, plan, key, cells, used):
    ties = {component.name for component in cells.values() if layout.masters[component.master].is_tie()}
    unused = 0
    problems = []
    for kind, component in cells.items():
        master = layout.masters[component.master]
        if master.is_tie() or kind in used:
            continue
        unused += 1
        for pin in master.pins_of("INPUT"):
            net = layout.pin_net.get((component.name, pin))
            if net is None:
                problems.append(f"{plain(component.name)}/{pin} open")
                continue
            drivers = layout.drivers(net)
            if len(drivers) != 1 or drivers[0][0] not in ties:
                source = listed(pin_text(driver) for driver in drivers) if drivers else "nothing"
                problems.append(f"{plain(component.name)}/{pin} on {plain(net)} driven by {source}")
    report(not problems, f"cluster {cluster_name(key)} inputs",
           listed(problems) if problems else f"every input of {unused} unused spares on a tie of the cluster")


def check_flops(layout, plan, key, cells, used):
    flops = [kind for kind, master in plan.kinds.items() if "CLK" in layout.masters[master].pins]
    problems = []
    notes = []
    for kind in flops:
        component = cells.get(kind)
        if component is None:
            problems.append(f"no {kind}")
            continue
        master = layout.masters[component.master]
        scan = sorted(pin for pin in master.pins if pin in SCAN_PINS)
        if scan:
            problems.append(f"{kind} is scan cell {component.master}")
        connected = [pin for pin in scan if (component.name, pin) in layout.pin_net]
        if connected:
            problems.append(f"{kind} has scan pins {' '.join(connected)} connected")
        net = layout.pin_net.get((component.name, "CLK"))
        if kind in used:
            notes.append(f"{kind} used, CLK on {plain(net) if net else 'nothing'}")
        elif net is not None and layout.is_clock_net(net, plan.prefix + "_"):
            problems.append(f"{kind}/CLK on clock net {plain(net)}")
        else:
            notes.append(f"{kind}/CLK on {plain(net) if net else 'nothing'}")
    report(not problems, f"cluster {cluster_name(key)} flop",
           "; ".join(problems) if problems else f"{', '.join(notes)}, no scan pin, off the clock")


def check_ties(layout, plan, key, cells):
    problems = []
    counts = []
    for kind, component in cells.items():
        master = layout.masters[component.master]
        if not master.is_tie():
            continue
        pin = master.pins_of("OUTPUT")[0]
        net = layout.pin_net.get((component.name, pin))
        loads = layout.loads(net, (component.name, pin)) if net else []
        counts.append(f"{kind} {len(loads)}")
        if len(loads) > plan.tie_fanout:
            problems.append(f"{plain(net)} has {len(loads)} loads")
    if not counts:
        problems.append("no tie cell")
    report(not problems, f"cluster {cluster_name(key)} ties",
           "; ".join(problems) + f" (limit {plan.tie_fanout})" if problems
           else f"loads {', '.join(counts)} (limit {plan.tie_fanout})")


def report_used(layout, component, loads):
    master = layout.masters[component.master]
    outputs = {}
    for pin, net, load in loads:
        outputs.setdefault((pin, net), []).append(pin_text(load))
    driven = "; ".join(f"{pin} drives {plain(net)} ({listed(pins)})" for (pin, net), pins in outputs.items())
    inputs = ", ".join(f"{pin} on {plain(layout.pin_net[(component.name, pin)])}"
                       if (component.name, pin) in layout.pin_net else f"{pin} open"
                       for pin in master.pins_of("INPUT"))
    report(True, f"used {plain(component.name)}", f"{component.master}, {driven}; {inputs}")


# ==================================================================
# Coverage and share
# ==================================================================

def standard_cells(layout):
    cells = []
    for component in layout.components.values():
        master = layout.masters[component.master]
        if not master.cell_class.startswith("CORE") or master.cell_class in NON_CELL_CLASS:
            continue
        if NON_CELL_MASTER.match(component.master):
            continue
        cells.append(component)
    return cells


def check_coverage(layout, plan, centres, cells):
    if not centres:
        report(False, "coverage", "no cluster centre")
        return
    size = plan.radius
    buckets = {}
    for centre in centres:
        buckets.setdefault((int(centre[0] // size), int(centre[1] // size)), []).append(centre)
    limit = plan.radius * plan.radius
    uncovered = []
    farthest = 0.0
    for component in cells:
        if component.x is None:
            continue
        x, y = layout.centre(component)
        column, row = int(x // size), int(y // size)
        nearest = math.inf
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                for cx, cy in buckets.get((column + step_x, row + step_y), ()):
                    nearest = min(nearest, (cx - x) ** 2 + (cy - y) ** 2)
        if nearest > limit:
            uncovered.append((component, x, y))
        elif nearest > farthest:
            farthest = nearest
    placed = sum(1 for component in cells if component.x is not None)
    if uncovered:
        examples = [f"{plain(component.name)} at ({microns(x)}, {microns(y)})" for component, x, y in uncovered]
        report(False, "coverage", f"{len(uncovered)} of {placed} cells farther than {plan.radius:g} um "
               f"from every cluster centre: {listed(examples, 3)}")
    else:
        report(True, "coverage", f"{placed} cells, the farthest {math.sqrt(farthest):.1f} um from a cluster centre "
               f"(limit {plan.radius:g})")


def check_share(layout, plan, cells):
    prefix = plan.prefix + "_"
    spares = sum(1 for name in layout.components if name.startswith(prefix))
    share = 100.0 * spares / len(cells) if cells else 0.0
    low, high = plan.share
    report(low <= share <= high, "share",
           f"{spares} spare cells of {len(cells)} standard cells, {share:.2f} % (plan {low:g} to {high:g} %)")


# ==================================================================
# Revision
# ==================================================================

def find_revision_ties(layout, plan):
    ties = {}
    strays = []
    for name, component in layout.components.items():
        if not fnmatch.fnmatchcase(plain(name), plan.revision_pattern):
            continue
        bit = re.search(r"g_bit\[(\d+)\]", plain(name))
        if not layout.masters[component.master].is_tie() or not bit:
            strays.append(plain(name))
            continue
        ties.setdefault(int(bit.group(1)), []).append(component)
    return ties, strays


def revision_ties(layout, plan):
    ties, strays = find_revision_ties(layout, plan)
    bits = sorted(ties)
    doubled = [bit for bit in bits if len(ties[bit]) > 1]
    ok = bits == list(range(8)) and not doubled and not strays
    detail = f"{sum(len(cells) for cells in ties.values())} tie cells for bits {' '.join(map(str, bits)) or 'none'}"
    if doubled:
        detail += f", more than one on bit {' '.join(map(str, doubled))}"
    if strays:
        detail += f", not a tie of a bit: {listed(strays)}"
    report(ok, "revision ties", detail)
    return {bit: cells[0] for bit, cells in ties.items()}


def tie_output(layout, component):
    pin = layout.masters[component.master].pins_of("OUTPUT")[0]
    return pin, layout.pin_net.get((component.name, pin))


# Load pins behind a tie, through repeaters
def forward_loads(layout, component, depth=0):
    master = layout.masters[component.master]
    pin = master.pins_of("OUTPUT")[0]
    net = layout.pin_net.get((component.name, pin))
    found = []
    for load in layout.loads(net, (component.name, pin)) if net else []:
        instance = load[0]
        if instance != "PIN" and depth < CHAIN_DEPTH and layout.masters[layout.components[instance].master].is_repeater():
            behind = forward_loads(layout, layout.components[instance], depth + 1)
            found += behind or [load]
        else:
            found.append(load)
    return found


# Level and driver chain of a load pin, back to a tie cell
def trace_back(layout, connection, depth=0):
    net = layout.pin_net.get(connection)
    if net is None:
        return None, f"{pin_text(connection)} open"
    drivers = layout.drivers(net)
    if len(drivers) != 1:
        return None, f"{plain(net)} has {len(drivers)} drivers"
    instance, pin = drivers[0]
    if instance == "PIN":
        return None, f"{plain(net)} driven by port {plain(pin)}"
    component = layout.components[instance]
    master = layout.masters[component.master]
    if master.is_tie():
        return master.tie_level(), f"{plain(instance)} ({component.master})"
    if master.is_repeater() and depth < CHAIN_DEPTH:
        level, chain = trace_back(layout, (instance, master.pins_of("INPUT")[0]), depth + 1)
        if level is None:
            return None, chain
        return (1 - level if master.inverts() else level), f"{plain(instance)} ({component.master}) from {chain}"
    return None, f"{plain(net)} driven by {plain(instance)} ({component.master})"


# The flow's list of revision loads holds a line "BIT INST/PIN" for each
# load pin of a bit, with names as the netlist writes them (unescaped).
# It names the bits when a metal change has left a revision tie open.
def read_revision_loads(layout, path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fatal("revision loads", f"cannot read {path}: {error}")
    names = {plain(name): name for name in layout.components}
    loads = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit() or "/" not in fields[1]:
            fatal("revision loads", f"{path}:{number}: line not understood: {line}")
        instance, pin = fields[1].rsplit("/", 1)
        if instance not in names:
            fatal("revision loads", f"{path}:{number}: no component {instance}")
        loads.setdefault(int(fields[0]), []).append((names[instance], pin))
    return loads


def check_revision(layout, plan, load_file):
    ties = revision_ties(layout, plan)
    listed_loads = read_revision_loads(layout, load_file) if load_file else None
    value = 0
    known = True
    for bit in range(8):
        tie = ties.get(bit)
        alternate = layout.components.get(f"{REVISION_ALT}{bit}")

        # Other-level neighbour
        if alternate is None:
            report(False, f"revision bit {bit} pair", f"no {REVISION_ALT}{bit}")
        elif not layout.masters[alternate.master].is_tie() or alternate.x is None:
            report(False, f"revision bit {bit} pair", f"{REVISION_ALT}{bit} is {alternate.master}, not a placed tie cell")
        elif tie is None or tie.x is None:
            report(False, f"revision bit {bit} pair", "no placed revision tie to pair with")
        else:
            distance = math.dist(layout.centre(tie), layout.centre(alternate))
            same = layout.masters[alternate.master].tie_level() == layout.masters[tie.master].tie_level()
            _, net = tie_output(layout, alternate)
            loads = layout.loads(net) if net else []
            state = f"output drives {listed(pin_text(load) for load in loads)}" if loads else "output open"
            report(distance <= plan.pair_distance and not same, f"revision bit {bit} pair",
                   f"{REVISION_ALT}{bit} ({alternate.master}) {distance:.1f} um from {plain(tie.name)} "
                   f"({tie.master}, limit {plan.pair_distance:g} um), "
                   f"{'same level' if same else 'other level'}, {state}")

        # Load pins of the bit
        if listed_loads is not None:
            loads = listed_loads.get(bit, [])
            source = "load list"
        else:
            loads = []
            for cell in (tie, alternate):
                if cell is not None and layout.masters[cell.master].is_tie():
                    loads += forward_loads(layout, cell)
            source = "loads of the pair"
        if not loads:
            report(False, f"revision bit {bit}", f"no load pin found from the {source}")
            known = False
            continue

        # Level at every load pin
        levels = {}
        for load in loads:
            level, chain = trace_back(layout, load)
            levels.setdefault(level, []).append((load, chain))
        if None in levels or len(levels) != 1:
            detail = "; ".join(f"{pin_text(load)}: {'level ' + str(level) if level is not None else ''} {chain}"
                               for level, items in levels.items() for load, chain in items[:2])
            report(False, f"revision bit {bit}", detail)
            known = False
            continue
        level, items = next(iter(levels.items()))
        value |= level << bit
        report(True, f"revision bit {bit}",
               f"{level} at {listed([pin_text(load) for load, _ in items], 2)}, from {items[0][1]} ({source})")

    if known:
        report(value == plan.revision_expected, "revision value",
               f"reads 0x{value:02X}, expected 0x{plan.revision_expected:02X}")
    else:
        report(False, "revision value", f"unknown, expected 0x{plan.revision_expected:02X}")


# ==================================================================
# Cluster listing
# ==================================================================

def write_listing(path, plan, statuses, clusters, centres, offsets, used):
    kinds = list(plan.kinds)
    lines = ["\t".join(["cluster", "status", "grid_x", "grid_y", "centre_x", "centre_y", "offset", "cells"] +
                       kinds + ["used"])]
    for key in sorted(statuses, key=lambda key: (key[1], key[0])):
        point = plan.grid_point(*key)
        cells = clusters.get(key, {})
        centre = centres.get(key)
        offset = offsets.get(key)
        fields = [cluster_name(key), statuses[key], microns(point[0]), microns(point[1]),
                  microns(centre[0]) if centre else "", microns(centre[1]) if centre else "",
                  f"{offset:.1f}" if offset is not None else "", str(len(cells))]
        fields += [str(int(kind in cells)) for kind in kinds]
        fields.append(" ".join(sorted(used.get(key, []))))
        lines.append("\t".join(fields))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


# ==================================================================
# Main
# ==================================================================

def settings(options):
    values = {name: os.environ.get(name, "") for name in SETTINGS}
    for entry in options.set or []:
        name, _, value = entry.partition("=")
        if name not in SETTINGS:
            fatal("settings", f"unknown setting {name}")
        values[name] = value
    return Plan(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--set", action="append", metavar="NAME=VALUE")
    parser.add_argument("--revision-loads", default=os.environ.get("REVISION_LOADS", ""))
    parser.add_argument("--listing")
    options = parser.parse_args()

    plan = settings(options)
    masters = read_lefs(options.lef)
    for master in set(plan.kinds.values()) | set(plan.required):
        if master not in masters:
            fatal("lef", f"planned spare {master} is in no LEF given")
    layout = Layout(options.def_file, masters)
    run_checks(layout, plan, options.revision_loads, options.listing)
    finish()


def run_checks(layout, plan, load_file, listing=None):

    # Spares and grid
    clusters, strays = find_spares(layout, plan)
    count = sum(len(cells) for cells in clusters.values()) + len(strays)
    if not count:
        fatal("spares", f"no cell named {plan.prefix}_* in {layout.path}")
    report(True, "spares", f"{count} cells in {len(clusters)} clusters")
    report(not strays, "spare names",
           f"not of the planned form: {listed(plain(name) for name in strays)}" if strays
           else f"every name is {plan.prefix}_cCC_rRR_KIND")
    check_macro_halos(layout)
    statuses = check_grid(layout, plan, clusters)

    # Each cluster
    centres = {}
    offsets = {}
    used = {}
    for key in sorted(clusters, key=lambda key: (key[1], key[0])):
        cells = clusters[key]
        check_cells(layout, plan, key, cells)
        centres[key] = cluster_centre(layout, cells)
        offsets[key] = check_centre(layout, plan, key, centres[key])
        for kind, component in cells.items():
            if layout.masters[component.master].is_tie():
                continue
            loads = spare_outputs(layout, component)
            if loads:
                used.setdefault(key, []).append(kind)
                report_used(layout, component, loads)
        check_inputs(layout, plan, key, cells, used.get(key, []))
        check_flops(layout, plan, key, cells, used.get(key, []))
        check_ties(layout, plan, key, cells)

    # Whole layout
    cells = standard_cells(layout)
    check_coverage(layout, plan, [centre for centre in centres.values() if centre], cells)
    check_share(layout, plan, cells)
    check_revision(layout, plan, load_file)

    if listing:
        write_listing(listing, plan, statuses, clusters, centres, offsets, used)


if __name__ == "__main__":
    main()
