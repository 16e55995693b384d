#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_kinds.py
# Cells and area of each unit by kind
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

KINDS = ["flops", "enable_and_reset", "multiplexers", "adders_and_comparators", "slot_search",
         "tables", "clock_gates", "control_and_other", "buffers_and_inverters", "sram_macros"]

# Register roles by group name (bit and generate indices removed)
ROLES = [
    (r"u_slot_pool\.(free_group|any_free|free_slot|free_found)$", "search"),
    (r"u_slot_pool\.(snapshot_summary|above_group|any_above|search_slot|search_found)$", "search"),
    (r"u_selector\.(search_position|pointer|origin|wrapped|second_pass|first_pass_took|last_taken)$", "search"),
    (r"u_lane\.(code|shadow)\.(g1|g2|prn_mask|noise_mask)$", "code"),
    (r"u_lane\.mix_(prn|noise)_chips$", "code"),
    (r"u_loader\.ctx_prn$|noise_code(_input)?$|u_lane\.start_input$", "code source"),
]
ROLES = [(re.compile(pattern), role) for pattern, role in ROLES]

MULTIPLEXER_CELL = re.compile(r"^sg13g2_(a22oi|a221oi|mux2|mux4)_")
DECODER_BITS     = 5
SHARED_BITS      = 12
SHARED_CELLS     = 8
AREA_TOLERANCE   = 0.051


class InputError(Exception):
    pass


# ==================================================================
# Liberty
# ==================================================================

GROUP     = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')


def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read Liberty file {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")

    stack = []
    cell = pin = None
    for line in text.split("\n"):
        match = GROUP.match(line)
        if match:
            group, name = match.group(1), match.group(2).strip()
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells[name] = {"area": None, "pins": {}, "state": {}, "clock_gate": False}
            elif group in ("pin", "bus") and len(stack) == 3 and cell is not None:
                pin = cell["pins"].setdefault(name, {})
            elif group in ("ff", "latch", "statetable") and len(stack) == 3 and cell is not None:
                cell["state"]["group"] = group
            line = line[match.end():]
        else:
            match = ATTRIBUTE.match(line)
            if match and cell is not None:
                key, value = match.groups()
                if len(stack) == 2 and stack[-1] == "cell":
                    if key == "area":
                        cell["area"] = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
                elif len(stack) == 3 and stack[-1] in ("pin", "bus"):
                    pin[key] = value
                elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                    cell["state"][key] = value
        for character in re.sub(r'"[^"]*"', "", line):
            if character == "{":
                stack.append("")
            elif character == "}" and stack:
                stack.pop()

    if not cells:
        raise InputError(f"no cells in Liberty file {path}")


def cell_class(name, cell):
    if cell["area"] is None:
        raise InputError(f"Liberty cell {name} has no area")
    outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
    functions = [re.sub(r"[()\s]", "", pin.get("function", "")) for pin in outputs]
    if cell["clock_gate"]:
        return "gate", ""
    if cell["state"]:
        return "flop", ""
    if outputs and all(functions):
        if functions[0] in ("0", "1"):
            return "tie", functions[0]
        return "logic", functions[0]
    return "macro", ""


def pin_roles(cell, kind):
    roles = {}
    if kind == "flop":
        for key in ("next_state", "data_in"):
            for name in re.findall(r"\w+", cell["state"].get(key, "")):
                roles[name] = "data"
        for key in ("clear", "preset"):
            for name in re.findall(r"\w+", cell["state"].get(key, "")):
                roles[name] = "reset"
        for key in ("clocked_on", "enable"):
            for name in re.findall(r"\w+", cell["state"].get(key, "")):
                roles[name] = "clock"
    for name, pin in cell["pins"].items():
        if kind == "gate":
            if pin.get("clock_gate_enable_pin") == "true":
                roles[name] = "enable"
            elif pin.get("clock_gate_test_pin") == "true":
                roles[name] = "scan"
            else:
                roles[name] = "clock"
        elif kind == "macro":
            roles[name] = "memory"
        elif name not in roles:
            roles[name] = "data"
    return roles


# ==================================================================
# Netlist
# ==================================================================

TOKEN = re.compile(r"\\\S+(?:\s+\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},]|\S")


def net_name(token):
    token = token[1:] if token.startswith("\\") else token
    return re.sub(r"\s+\[", "[", token)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if len(modules) != 1:
        raise InputError(f"{path} holds {len(modules)} modules, not one flat module")
    body = modules[0][2]

    ports = {}
    buses = {}
    aliases = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            for name in match.group(4).split(","):
                name = net_name(name.strip())
                bits = [name]
                if match.group(2):
                    high, low = int(match.group(2)), int(match.group(3))
                    bits = [f"{name}[{index}]" for index in range(max(high, low), min(high, low) - 1, -1)]
                    buses[name] = bits
                if keyword != "wire":
                    for bit in bits:
                        ports[bit] = keyword
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?|\d+'[bB][01])$",
                             statement)
            if not match:
                raise InputError(f"cannot read statement: {statement[:80]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        instances.append(read_instance(statement, buses))

    if not instances:
        raise InputError(f"no cells in {path}")
    return ports, aliases, instances


def read_instance(statement, buses):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise InputError(f"cannot read statement: {statement[:80]}")
    cell_type, name = tokens[0], net_name(tokens[1])
    pins = {}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise InputError(f"cannot read the pins of {name}")
        pin = tokens[position + 1]
        depth = 0
        nets = []
        position += 3
        while depth > 0 or tokens[position] != ")":
            token = tokens[position]
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            elif token != ",":
                if token in buses:
                    nets += buses[token]
                elif re.match(r"[\\A-Za-z_\d]", token):
                    nets.append(net_name(token))
                else:
                    raise InputError(f"cannot read pin {pin} of {name}")
            position += 1
        pins[pin] = nets
        position += 1
    return name, cell_type, pins


def unit_of(name):
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.", name)
    if match:
        return f"u_lane[{match.group(1)}]"
    if "." in name:
        return name.split(".", 1)[0]
    return "(top level)"


def group_of(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", name))


def role_of(group):
    for pattern, role in ROLES:
        if pattern.search(group):
            return role
    return None


# ==================================================================
# Connectivity
# ==================================================================

class Design:
    def __init__(self, cells, ports, aliases, instances):
        self.instances = instances
        self.kind = []
        self.function = []
        self.roles = []
        for name, cell_type, pins in instances:
            if cell_type not in cells:
                raise InputError(f"unknown cell type {cell_type} (instance {name})")
            kind, function = cell_class(cell_type, cells[cell_type])
            roles = pin_roles(cells[cell_type], kind)
            for pin in pins:
                if pin not in cells[cell_type]["pins"]:
                    raise InputError(f"cell {cell_type} has no pin {pin} (instance {name})")
            self.kind.append(kind)
            self.function.append(function)
            self.roles.append(roles)
        self.area = [cells[cell_type]["area"] for name, cell_type, pins in instances]
        self.unit = [unit_of(name) for name, cell_type, pins in instances]

        def resolve(net):
            seen = 0
            while net in aliases:
                net = aliases[net]
                seen += 1
                if seen > len(aliases):
                    raise InputError(f"assign loop at {net}")
            return net

        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = []
        self.outputs = []
        for index, (name, cell_type, pins) in enumerate(instances):
            cell_inputs = []
            cell_outputs = []
            for pin, nets in pins.items():
                direction = cells[cell_type]["pins"][pin].get("direction")
                for net in nets:
                    net = resolve(net)
                    if direction == "output":
                        if net in self.driver:
                            raise InputError(f"net {net} has two drivers")
                        self.driver[net] = (index, pin)
                        cell_outputs.append(net)
                    else:
                        self.loads[net].append((index, pin))
                        cell_inputs.append(net)
            self.inputs.append(cell_inputs)
            self.outputs.append(cell_outputs)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (-1, port)
            else:
                self.loads[resolve(port)].append((-1, port))
        for net in self.loads:
            if net not in self.driver and not re.match(r"\d+'", net):
                raise InputError(f"net {net} has no driver")

    def is_logic(self, index):
        return index >= 0 and self.kind[index] == "logic"

    def is_buffer(self, index):
        return self.is_logic(index) and self.function[index] in ("A", "!A")

    def is_xor(self, index):
        return self.is_logic(index) and "^" in self.function[index]

    def source(self, net):
        # The net behind any buffers and inverters, and its driving cell
        index = self.driver.get(net, (-1, net))[0]
        while self.is_buffer(index):
            net = self.inputs[index][0]
            index = self.driver.get(net, (-1, net))[0]
        return net, index

    def logic_order(self):
        logic = [index for index in range(len(self.instances)) if self.kind[index] == "logic"]
        waiting = {}
        fanout = collections.defaultdict(list)
        for index in logic:
            count = 0
            for net in self.inputs[index]:
                driver = self.driver.get(net, (-1, net))[0]
                if self.is_logic(driver):
                    count += 1
                    fanout[driver].append(index)
            waiting[index] = count
        order = [index for index in logic if waiting[index] == 0]
        for index in order:
            for load in fanout[index]:
                waiting[load] -= 1
                if waiting[load] == 0:
                    order.append(load)
        if len(order) != len(logic):
            loop = next(index for index in logic if waiting[index] > 0)
            raise InputError(f"combinational loop through {self.instances[loop][0]}")
        return order

    def sinks(self, index):
        # Loads of a cell's outputs, seen through buffers and inverters
        found = []
        nets = list(self.outputs[index])
        while nets:
            for load, pin in self.loads[nets.pop()]:
                if self.is_buffer(load):
                    nets += self.outputs[load]
                else:
                    found.append((load, pin))
        return found


# ==================================================================
# Attribution
# ==================================================================

def attribute(design):
    # A role that names no register means the table no longer fits the RTL.
    groups = {group_of(name) for index, (name, cell_type, pins) in enumerate(design.instances)
              if design.kind[index] == "flop"}
    for pattern, role in ROLES:
        if not any(pattern.search(group) for group in groups):
            raise InputError(f"no register matches the {role} role {pattern.pattern}")

    order = design.logic_order()
    kinds = {}
    for index, kind in enumerate(design.kind):
        if kind != "logic":
            kinds[index] = {"flop": "flops", "gate": "clock_gates", "tie": "tables", "macro": "sram_macros"}[kind]

    # Registers and pins reached forward from each cell
    interned = {}
    reach = {}
    only_flop = {}
    for index in reversed(order):
        reached = set()
        flops = set()
        for net in design.outputs[index]:
            for load, pin in design.loads[net]:
                if load < 0:
                    reached.add("port")
                    flops.add(None)
                elif design.kind[load] == "logic":
                    reached |= reach[load]
                    flops.add(only_flop[load])
                else:
                    role = design.roles[load][pin]
                    if design.kind[load] == "flop" and role == "data":
                        reached.add(group_of(design.instances[load][0]))
                        flops.add(load)
                    else:
                        reached.add(role)
                        flops.add(None)
        reached = frozenset(reached)
        reach[index] = interned.setdefault(reached, reached)
        only_flop[index] = flops.pop() if len(flops) == 1 else None

    # Register bits and ports that each cell depends on
    start_bits = {}
    start_groups = []
    support = {}
    for index in order:
        bits = 0
        for net in design.inputs[index]:
            driver = design.driver.get(net, (-1, net))[0]
            if design.is_logic(driver):
                bits |= support[driver]
                continue
            if net not in start_bits:
                if driver < 0:
                    group = "port " + re.sub(r"\[\d+\]$", "", net)
                elif design.kind[driver] == "flop":
                    group = group_of(design.instances[driver][0])
                else:
                    group = design.kind[driver]
                start_bits[net] = len(start_groups)
                start_groups.append(group)
            bits |= 1 << start_bits[net]
        support[index] = bits

    def support_groups(bits):
        groups = set()
        while bits:
            low = bits & -bits
            groups.add(start_groups[low.bit_length() - 1])
            bits ^= low
        return groups

    # XOR cells before and after each cell within one register stage
    xor_before = {}
    for index in order:
        xor_before[index] = any(design.is_logic(driver) and (design.is_xor(driver) or xor_before[driver])
                                for net in design.inputs[index]
                                for driver in [design.driver.get(net, (-1, net))[0]])
    xor_after = {}
    for index in reversed(order):
        xor_after[index] = any(design.is_logic(load) and (design.is_xor(load) or xor_after[load])
                               for net in design.outputs[index] for load, pin in design.loads[net])
    xor_operands = {frozenset(design.source(net)[0] for net in design.inputs[index])
                    for index in order if design.is_xor(index)}

    flop_of_net = {}
    for index, kind in enumerate(design.kind):
        if kind == "flop":
            for net in design.outputs[index]:
                flop_of_net[net] = index

    # A decoder's outputs all depend on the same few bits.
    sharing = collections.Counter(support[index] for index in order
                                  if 0 < support[index].bit_count() <= SHARED_BITS)

    def from_kind(index, kind):
        return all(driver >= 0 and kinds.get(driver) == kind
                   for net in design.inputs[index] for driver in [design.source(net)[1]])

    for index in order:
        if design.is_buffer(index):
            continue
        reached = reach[index]
        cell_type = design.instances[index][1]
        sources = [design.source(net) for net in design.inputs[index]]
        if reached and reached <= {"reset", "enable"}:
            kind = "enable_and_reset"
        elif reached and reached <= {"clock", "scan"}:
            kind = "clock_gates"
        elif reached and all(role_of(group) == "search" for group in reached):
            kind = "slot_search"
        # Code logic must depend on code state alone, so that the chip
        # carry compares of the code NCO stay with the adders.
        elif (reached and all(role_of(group) == "code" for group in reached)
              and all(role_of(group) in ("code", "code source") for group in support_groups(support[index]))):
            kind = "tables"
        elif (only_flop[index] is not None and not design.is_xor(index)
              and any(flop_of_net.get(net) == only_flop[index] for net, driver in sources)):
            kind = "enable_and_reset"
        elif design.is_xor(index):
            kind = "adders_and_comparators"
        elif xor_before[index] and xor_after[index] and not MULTIPLEXER_CELL.match(cell_type):
            kind = "adders_and_comparators"
        elif from_kind(index, "adders_and_comparators"):
            kind = "adders_and_comparators"
        elif xor_after[index] and frozenset(net for net, driver in sources) in xor_operands:
            kind = "adders_and_comparators"
        elif (not xor_after[index] and 0 < support[index].bit_count() <= DECODER_BITS
              and len(support_groups(support[index])) == 1):
            kind = "tables"
        elif not xor_after[index] and sharing[support[index]] >= SHARED_CELLS:
            kind = "tables"
        elif MULTIPLEXER_CELL.match(cell_type) or from_kind(index, "multiplexers"):
            kind = "multiplexers"
        else:
            kind = "control_and_other"
        kinds[index] = kind

    # Operand and select logic takes the kind of its loads where they agree.
    # Loads that are still unplaced are not counted.
    for index in reversed(order):
        if kinds.get(index) != "control_and_other":
            continue
        loads = design.sinks(index)
        load_kinds = {kinds.get(load) if design.is_logic(load) else None for load, pin in loads}
        load_kinds.discard("control_and_other")
        if len(load_kinds) == 1 and load_kinds <= {"adders_and_comparators", "multiplexers", "tables",
                                                   "slot_search", "enable_and_reset"}:
            kinds[index] = load_kinds.pop()

    # Buffers and inverters go with their loads, or else with their driver
    # where they only drive register, memory or port inputs.
    for index in reversed(order):
        if not design.is_buffer(index):
            continue
        load_kinds = set()
        for load, pin in design.sinks(index):
            if load < 0:
                load_kinds.add("port")
            elif design.kind[load] == "logic":
                load_kinds.add(kinds[load])
            elif design.kind[load] == "gate" or design.roles[load][pin] == "clock":
                load_kinds.add("clock_gates")
            elif design.roles[load][pin] == "reset":
                load_kinds.add("enable_and_reset")
            else:
                load_kinds.add(design.kind[load] + " " + design.roles[load][pin])
        driver = design.source(design.inputs[index][0])[1]
        if len(load_kinds) == 1 and load_kinds <= set(KINDS):
            kinds[index] = load_kinds.pop()
        elif load_kinds <= {"flop data", "macro memory", "port"} and design.is_logic(driver):
            kinds[index] = kinds[driver]
        else:
            kinds[index] = "buffers_and_inverters"

    unknown = [index for index in range(len(design.instances)) if kinds.get(index) not in KINDS]
    if unknown:
        name, cell_type, pins = design.instances[unknown[0]]
        raise InputError(f"{len(unknown)} cells without a kind, the first {name} ({cell_type})")
    return kinds


# ==================================================================
# Report
# ==================================================================

def read_unit_cells(path):
    units = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        try:
            units[" ".join(fields[:-2])] = (int(fields[-2]), float(fields[-1]))
        except (ValueError, IndexError):
            raise InputError(f"cannot read line of {path}: {line}")
    if "total" not in units:
        raise InputError(f"{path} has no total")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--units", required=True, help="cells and area by unit from synthesis")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # A failed run leaves no table behind.
    if os.path.exists(args.output):
        os.remove(args.output)

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        design = Design(cells, *read_netlist(args.netlist))
        kinds = attribute(design)
        expected = read_unit_cells(args.units)
    except InputError as error:
        print(f"unit_kinds: error: {error}", file=sys.stderr)
        return 1

    table = collections.defaultdict(lambda: [0, 0.0])
    for index, kind in kinds.items():
        for unit in (design.unit[index], "total"):
            table[(unit, kind)][0] += 1
            table[(unit, kind)][1] += design.area[index]

    # Reconcile with the synthesis report
    mismatches = []
    units = sorted({unit for unit, kind in table}, key=lambda unit: (unit == "total", unit))
    for unit in sorted(set(units) | set(expected)):
        cells_sum = sum(table[(unit, kind)][0] for kind in KINDS if (unit, kind) in table)
        area_sum = sum(table[(unit, kind)][1] for kind in KINDS if (unit, kind) in table)
        count, area = expected.get(unit, (None, None))
        if count != cells_sum or area is None or abs(area - area_sum) > AREA_TOLERANCE:
            mismatches.append(f"{unit}: {cells_sum} cells, {area_sum:.1f} um2 against {count} and {area}")

    if mismatches:
        for line in mismatches:
            print(f"unit_kinds: error: kinds do not sum to the unit: {line}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(f"{'unit':<24} {'kind':<24} {'cells':>8} {'area_um2':>12}\n")
        for unit in units:
            for kind in KINDS:
                count, area = table[(unit, kind)] if (unit, kind) in table else (0, 0.0)
                handle.write(f"{unit:<24} {kind:<24} {count:>8d} {area:>12.1f}\n")
            count, area = expected.get(unit, (0, 0.0))
            handle.write(f"{unit:<24} {'(unit_cells.txt)':<24} {count:>8d} {area:>12.1f}\n")

    print(f"unit_kinds: {len(kinds)} cells of {len(units) - 1} units in {len(KINDS)} kinds, "
          f"sums equal to {args.units}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
