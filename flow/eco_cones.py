#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py
# Fan-in cones of changed registers for a functional ECO
# ------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARE  = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);", re.M)
ASSIGN   = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
RANGE    = re.compile(r"\[(\d+):(\d+)\]")


def fail(message):
    print(f"eco_cones: {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# Pin directions of every cell in the Liberty files
def read_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
                pin = None
    return directions


# Flat gate-level netlist: instances, port names and net aliases
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:]
    ports = {}
    for kind, width, names in DECLARE.findall(body):
        for name in names.split(","):
            name = clean(name)
            if kind == "wire":
                continue
            if width:
                high, low = map(int, RANGE.search(width).groups())
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(body)}
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if net:
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    return instances, ports, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--sequential", default="sg13g2_dfr* sg13g2_sdfr* sg13g2_dll* sg13g2_slgcp* sg13g2_lgcp* RM_*")
    parser.add_argument("--old-netlist", help="netlist of the start database's synthesis, to find new registers")
    parser.add_argument("--gates", default="sg13g2_slgcp* sg13g2_lgcp*")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions = read_directions(options.liberty)
    instances, ports, aliases = read_netlist(options.netlist)
    sequential = options.sequential.split()

    def is_sequential(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in sequential)

    def is_gate(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in options.gates.split())

    # Driver of each net
    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in directions:
            fail(f"cell {master} of {name} has no Liberty view")
        for pin, net in connections.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (name, pin)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Endpoints: instance pattern and pin, one pair a line
    endpoints = []
    for number, line in enumerate(Path(options.endpoints).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            fail(f"{options.endpoints}:{number}: expected an instance pattern and a pin")
        pattern, pin = fields
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matched = [name for name in instances if expression.match(name)]
        if not matched:
            fail(f"{options.endpoints}:{number}: {pattern} matches no instance")
        for name in sorted(matched):
            net = instances[name][1].get(pin)
            if net is None:
                fail(f"{name} has no pin {pin}")
            endpoints.append((name, pin, resolve(net)))

    # Registers and clock gates that the start database lacks join as
    # endpoints. Each takes a sibling of the same master and the same
    # inputs, other than its data and a clock from a new gate, which
    # gives it clock, reset and scan enable in the layout. Siblings in
    # the same unit are preferred, since the new cell is placed by them.
    registers = []
    if options.old_netlist:
        old_instances, _, _ = read_netlist(options.old_netlist)
        listed = {name for name, _, _ in endpoints}
        added = [name for name, (master, _) in sorted(instances.items())
                 if is_sequential(master) and not master.startswith("RM_") and name not in old_instances]
        gates = [name for name in added if is_gate(instances[name][0])]
        new_clocks = {resolve(net) for name in gates for pin, net in instances[name][1].items()
                      if directions[instances[name][0]].get(pin) == "output"}
        for name in gates + [name for name in added if name not in gates]:
            master, connections = instances[name]
            data_pin = "GATE" if is_gate(master) else "D"
            shared = {pin: resolve(net) for pin, net in connections.items()
                      if directions[master].get(pin) == "input" and pin != data_pin
                      and resolve(net) not in new_clocks}
            unit = name.rsplit(".", 1)[0]
            candidates = []
            for other, (other_master, other_connections) in instances.items():
                if other == name or other not in old_instances or other_master != master:
                    continue
                if all(resolve(other_connections.get(pin, "")) == net for pin, net in shared.items()):
                    candidates.append((not other.startswith(unit), other))
            if not candidates:
                fail(f"new register {name} has no register of the same master, clock and reset")
            sibling = min(candidates)[1]
            registers.append((name, master, connections, sibling))
            if name not in listed:
                endpoints.append((name, data_pin, resolve(connections[data_pin])))
            for pin, net in connections.items():
                if directions[master].get(pin) == "output":
                    drivers.pop(resolve(net), None)

    # Cone cells, internal nets and boundary nets
    cone = []
    internal = set()
    boundary = {}
    pending = [net for _, _, net in endpoints]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if re.fullmatch(r"1'b[01]", net):
            boundary[net] = ("const", net[-1], "")
            continue
        if net in ports and ports[net] == "input":
            boundary[net] = ("port", net, "")
            continue
        new_output = [register for register in registers
                      if any(resolve(value) == net for pin, value in register[2].items()
                             if directions[register[1]].get(pin) == "output")]
        if new_output:
            boundary[net] = ("new", new_output[0][0], "")
            continue
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        master, connections = instances[name]
        if is_sequential(master):
            boundary[net] = ("inst", name, pin)
            continue
        internal.add(net)
        cone.append(name)
        for input_pin, input_net in connections.items():
            if directions[master].get(input_pin) == "input":
                pending.append(resolve(input_net))

    with open(options.out, "w") as handle:
        handle.write("# generated by flow/eco_cones.py from the patched RTL's netlist\n")
        handle.write("set ::eco_cells {\n")
        for name in sorted(set(cone)):
            master, connections = instances[name]
            pins = " ".join(f"{pin} {{{resolve(net)}}}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{{{name}}} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_boundary {\n")
        for net, (kind, first, second) in sorted(boundary.items()):
            handle.write(f"  {{{{{net}}} {kind} {{{first}}} {{{second}}}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_registers {\n")
        for name, master, connections, sibling in registers:
            pins = " ".join(f"{pin} {{{resolve(net)}}}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{{{name}}} {master} {{{pins}}} {{{sibling}}}}}\n")
        handle.write("}\n")
        handle.write("set ::eco_endpoints {\n")
        for name, pin, net in endpoints:
            handle.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
    print(f"eco_cones: {len(endpoints)} endpoints, {len(registers)} new registers, {len(set(cone))} cells, "
          f"{len(internal)} internal nets, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
