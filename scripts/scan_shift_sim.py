#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py
# Scan shift simulation of a netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HARNESS = Path(__file__).with_name("scan_shift_harness.sv")
RESULT  = re.compile(r"^scan_shift: (\d+) passed, (\d+) failed$", re.M)


def fail(message):
    print(f"FAIL {message}")
    print("scan_shift: 0 passed, 1 failed")
    sys.exit(1)


# Chain lengths and last flops from the stitching report
def read_chains(report):
    chains = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if not line.strip() or line.split()[0] == "chain":
            continue
        fields = line.split()
        if len(fields) != 6 or fields[4] != "/" or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{report}:{number}: line not understood: {line}")
        chains[int(fields[0])] = (int(fields[1]), fields[5].replace("\\", ""))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{report}: chains {sorted(chains)} are not numbered from 0")
    return [chains[index] for index in range(len(chains))]


# Kit cell models and the model of every SRAM in the netlist
def kit_models(netlist_text):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    srams = Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    if macros:
        models.append(srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        models += [srams / f"{macro}.v" for macro in macros]
    for model in models:
        if not model.is_file():
            fail(f"no model {model}")
    return models, macros


def cut_link(netlist_text, flop):
    header = re.search(rf"^\s*\w+\s+\\?{re.escape(flop)}\s*\(", netlist_text, re.M)
    if not header:
        fail(f"flop {flop} is not in the netlist")
    start = header.start()
    end = netlist_text.find(";", start)
    instance = netlist_text[start:end]
    cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance)
    if count != 1:
        fail(f"flop {flop} has {count} scan inputs")
    return netlist_text[:start] + cut + netlist_text[end:]


# Every flop output reaches its net 0.1 ns after the edge. The kit's
# models have no delays, and in a zero-delay run a flop deeper in the
# clock tree can take its neighbour's new value at the same edge.
def delay_flop_outputs(netlist_text):
    delayed = []

    def rename(match):
        net = match.group(2).strip()
        if net.startswith("\\"):
            late = f"{net}_clock_to_q "
        else:
            late = f"{net}_clock_to_q"
        delayed.append((net, late))
        return f".{match.group(1)}({late})"

    text = re.sub(r"\.(Q|Q_N)\((\\\S+ |[^()\s]+)\)", rename, netlist_text)
    first_wire = text.find("\n wire ")
    module_end = text.rfind("endmodule")
    if first_wire < 0 or module_end < first_wire:
        fail("netlist is not one module with wire declarations")
    wires = "".join(f" wire {late};\n" for _, late in delayed)
    assigns = "".join(f" assign #0.1 {net} = {late};\n" for net, late in delayed)
    return ("`timescale 1ns/1ps\n" + text[:first_wire + 1] + wires + text[first_wire + 1:module_end]
            + assigns + text[module_end:]), len(delayed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.rpt of the stitching")
    parser.add_argument("--simulator", type=Path, required=True, help="script that runs TOP CHAINS FILES")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--cut-chain", type=int, help="tie off the scan input of this chain's last flop")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains, arguments.simulator, HARNESS):
        if not path.is_file():
            fail(f"no file {path}")
    chains = read_chains(arguments.chains)
    netlist_text = arguments.netlist.read_text()

    # The port width must agree with the report, or chains go unchecked.
    width = re.search(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*;", netlist_text, re.M)
    if not width or int(width.group(1)) + 1 != len(chains):
        fail(f"scan_out of the netlist does not match the {len(chains)} chains of the report")

    arguments.work.mkdir(parents=True, exist_ok=True)
    models, macros = kit_models(netlist_text)
    print(f"netlist {arguments.netlist}: {len(chains)} chains, SRAM models {' '.join(macros) or 'none'}")

    if arguments.cut_chain is not None:
        if not 0 <= arguments.cut_chain < len(chains):
            fail(f"no chain {arguments.cut_chain}")
        flop = chains[arguments.cut_chain][1]
        netlist_text = cut_link(netlist_text, flop)
        print(f"scan input of {flop} (chain {arguments.cut_chain}) tied low")

    netlist = (arguments.work / "shift_netlist.v").resolve()
    shift_text, flop_outputs = delay_flop_outputs(netlist_text)
    netlist.write_text(shift_text)
    print(f"{flop_outputs} flop outputs delayed in {netlist}")

    # Shift
    files = [HARNESS.resolve(), netlist] + [model.resolve() for model in models]
    lengths = [f"+length_{index}={length}" for index, (length, _) in enumerate(chains)]
    command = [str(arguments.simulator.resolve()), "scan_shift_harness", str(len(chains))]
    command += [str(file) for file in files] + lengths
    run_log = arguments.work / "scan_shift.log"
    try:
        with run_log.open("w") as log:
            ran = subprocess.run(command, cwd=arguments.work, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"simulation did not finish: {error}")

    text = run_log.read_text()
    print("\n".join(line for line in text.splitlines() if line.startswith(("PASS", "FAIL"))))
    result = RESULT.search(text)
    if not result:
        print(text[-3000:])
        fail(f"simulation ended without a result (exit {ran.returncode}), see {run_log}")
    passed, failed = int(result.group(1)), int(result.group(2))
    print(result.group(0))
    sys.exit(0 if ran.returncode == 0 and failed == 0 and passed == len(chains) else 1)


if __name__ == "__main__":
    main()
