<!-- ------------------------------------------------------------------
     README.md
     Chineridge-SPRT sequential verifier block
     ------------------------------------------------------------------ -->

# Chineridge-SPRT sequential verifier

`sprt_verifier` is the weak-satellite verifier of a high-sensitivity GNSS
receiver chip. Acquisition hands it candidate peaks (PRN, code phase,
carrier Doppler). The block replays the snapshot sample stream against
each candidate, one 1 ms epoch at a time, in eight correlator lanes, and
a shared statistics unit runs a Wald sequential test on the noncoherent
power until the candidate is accepted, rejected or reaches its maximum
dwell. It is a flat block on IHP SG13G2 with five SRAM macros, clocked
at 137 MHz, and is handed to chip integration as GDS, LEF, Liberty,
netlist, SPEF, SDC and notes.

![Routed layout, run 10](doc/layout_image.png)

## Status

The block is **not signed off**. The last whole sign-off (run 9, commit
`e31296b`) ended SIGNOFF FAIL with 27 checks passed, antenna failed on
one net and mutants open. Commit `b8f0613` adds antenna diodes at the
SRAM inputs (run 10): antenna, routing, slack, clocks, electrical and
placement then pass, and every project check passes except the idle
power ratio. DRC, LVS, IR drop and the rest of the whole sign-off have
not been run on run 10. The RTL is frozen at `edef809`; the outline is
fixed from it.

Open items, each in `signoff/pending`:

- mutants: 25 of 30 caught (85% needed), 18 of 20 in control logic; the
  survivors are listed with reasons in the pending row;
- idle power: 15.2% of full load on the routed layout against 15%.

Also open: the block has 56,616 cells after synthesis against the
requirements' 32,000 (see the specification, section 12), and the flow
has run at `LANES` = 8 only.

## Targets and results

Figures come from the whole sign-off of run 9 at commit `e31296b`
(`make signoff`), except those marked 10, which come from run 10 at
commit `b8f0613` (`signoff run --only
antenna,routing,slack,clocks,electrical,placement` and the project's
checks). Power figures are typical-corner estimates from the kit's
Liberty, SRAMs included.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Compute clock, setup at slow, 5% OCV, 0.22 ns | 7.30 ns | +0.374 ns (+0.397 ns) | 9 (10) |
| Hold, every corner and mode, 50 ps | >= 0 | +0.042 ns (+0.046 ns) | 9 (10) |
| Scan shift at 25 MHz, hold with `scan_en` free | >= 0 | setup +14.81 ns, hold +0.042 ns | 9 |
| Port budgets, registers at ports near the mean clock arrival | as specified | pass (sdc and clocks checks) | 9 |
| Clock-pin slew at typical | <= 150 ps | 108 ps | 9 |
| Verdict latency | <= 26 cycles | 20 cycles | bench |
| Throughput | 1023 cycles per lane-epoch | 1023 | bench |
| Utilization after placement | 52% | 51.9% | 9, 10 |
| Static IR drop | <= 3% per rail | 0.026% | 9 |
| Idle power / full load | <= 15% | 15.2% (4.78 of 31.5 mW) | 9, 10 |
| Two lanes busy / full load | <= 40% | 37.0% (11.64 of 31.5 mW) | 9, 10 |
| Flops behind clock gates | >= 85% | 96.5% (11,534 of 11,957) | 9, 10 |
| DRC (kit deck, main and extra rules), LVS | clean | clean | 9 |
| Antenna | clean | 1 net (clean) | 9 (10) |
| Coverage, lines and branches | >= 90% | 99.7%, 98.5% | 9 |
| Mutants, all and control | 85%, 70% | 83.3%, 90% | 9 |
| Equivalence, netlist to RTL | proved | proved | 9 |
| Standard cells | about 32,000 | 56,616 after synthesis, 70,426 routed | 10 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | The test command: model self test and case regeneration, sign-off function checks, flow through placement with its checks, equivalence of the placed netlist, early sign-off |
| `make place` | Synthesis, floorplan, grid, scan, placement |
| `make layout-finish gds image` | Clock tree, routing, fill, final report, GDS, picture |
| `make signoff` | The layout from a clean checkout to GDS, the whole sign-off and every project check |
| `make power POWER_STAGE=final` | The three power workloads on the routed layout |
| `make handoff` | The integrator's views in `build/handoff/` |
| `python3 model/generate.py` | Rebuilds every test case from its description |

The project needs the sign-off command `signoff`, the synthesis,
router, simulator and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT`). `build/` is created by the build.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan, clocking, sizes and the frozen outline
- [doc/interface.rst](doc/interface.rst): ports, words, ring frames and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator
- [runs/README.rst](runs/README.rst): the table of layout runs and a record of each
- [tests/cases/README.rst](tests/cases/README.rst), [tb/README.rst](tb/README.rst): test cases and testbench
