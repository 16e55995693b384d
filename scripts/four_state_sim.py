#!/usr/bin/env python3
# ------------------------------------------------------------------
# four_state_sim.py
# Four-state reset simulation of a netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HARNESS = Path(__file__).with_name("four_state_harness.sv")
RESULT  = re.compile(r"^four_state: (\d+) passed, (\d+) failed$", re.M)
CONTROL = ["cand_ready", "vrd_valid", "ring_out_valid"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
OUTPUTS  = {"X", "Y", "Q", "Q_N", "GCLK"}


def fail(message):
    print(f"FAIL {message}")
    print("four_state: 0 passed, 1 failed")
    sys.exit(1)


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
    return models


# ==================================================================
# Reset tie-off
# ==================================================================

def tie_reset(netlist_text, port):
    instances = {}
    drivers = {}
    offset = 0
    for statement in netlist_text.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) != "module":
            cell, name, body = match.groups()
            pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
            instances[name] = (cell, pins, offset, offset + len(statement))
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    drivers[net] = name
        offset += len(statement) + 1

    # Back from the port through buffers and inverters to its flop
    net = port
    for _ in range(32):
        if net not in drivers:
            fail(f"no cell drives {net} behind port {port}")
        name = drivers[net]
        cell, pins, start, end = instances[name]
        if "RESET_B" in pins:
            break
        if not re.match(r"sg13g2_(buf|inv|dlygate)", cell) or "A" not in pins:
            fail(f"port {port} is driven through {cell} {name}, not a flop")
        net = pins["A"]
    else:
        fail(f"no flop found behind port {port}")

    statement = netlist_text[start:end]
    tied = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement)
    print(f"reset of {name.lstrip(chr(92))} behind port {port} tied off")
    return netlist_text[:start] + tied + netlist_text[end:]


# ==================================================================
# Run
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--simulator", type=Path, required=True, help="script that runs TOP CHAINS FILES")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tie-reset", metavar="PORT", help="tie off the reset of the flop behind this port")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.simulator, HARNESS):
        if not path.is_file():
            fail(f"no file {path}")
    netlist_text = arguments.netlist.read_text()
    width = re.search(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*;", netlist_text, re.M)
    if not width:
        fail(f"{arguments.netlist} has no scan_out bus")
    chains = int(width.group(1)) + 1

    arguments.work.mkdir(parents=True, exist_ok=True)
    netlist = arguments.netlist.resolve()
    if arguments.tie_reset:
        if arguments.tie_reset not in CONTROL:
            fail(f"{arguments.tie_reset} is not a control output")
        netlist = (arguments.work / "tied_netlist.v").resolve()
        netlist.write_text(tie_reset(netlist_text, arguments.tie_reset))

    files = [HARNESS.resolve(), netlist] + kit_models(netlist_text)
    command = [str(arguments.simulator.resolve()), "four_state_harness", str(chains)] + [str(file) for file in files]
    run_log = arguments.work / "four_state.log"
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
    sys.exit(0 if ran.returncode == 0 and failed == 0 and passed == len(CONTROL) + chains else 1)


if __name__ == "__main__":
    main()
