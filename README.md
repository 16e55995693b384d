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

![Routed layout, run 13](doc/layout_image.png)

## Status

This is release 1.0 of the block. Its design, constraints, flow and
sign-off configuration are those of commit `c106bb6`; later commits up
to the release change only documents.

Run 13, `make signoff` from a clean checkout of commit `c106bb6`, ended
**SIGNOFF PASS** (30 checks passed; frozen, rebuilt, levels and faults
not applicable) and every project check passed: floorplan, scan shift,
four-state reset, TopMetal2, clock report, gated flops, hand-off views
and the power workloads. `signoff/pending` is empty. The release
sign-off of the same layout (run 14, `signoff run --release`) also
passed its 30 checks; it left out the kit's extra DRC rules, which it
does not run above 10,000 cells (they passed in run 13), and the
density rules. The block is signed off.

The hand-off views (`make handoff`, part of `make signoff`) are the
GDS with the SRAMs merged (93 MB), the LEF abstract (176 kB), Liberty
timing views at the slow, typical and fast corners (2.6 MB together),
the final netlist (13 MB), SPEF at the three corners (286 MB together)
and the SDC of both modes as committed and as read on the final layout.
Their check passed in run 13.

The RTL was frozen at `edef809`. One change followed, with its reason
from the power report: a clock gate for each lane ahead of the lane's
own gates (specification, sections 9.1 and 13). The die was then made
1.5 times as wide as tall around the frozen core.

## Targets and results

Figures come from run 13 (commit `c106bb6`), from the sign-off's report
and from the project's checks in the same `make signoff`. Power figures
are typical-corner estimates from testbench activity without cell
delays. The bench figures come from the bench check of the same run.

| Target | Requirement | Result |
|---|---|---|
| Compute clock, setup at slow, 5% OCV, 0.22 ns uncertainty | 7.30 ns | +0.386 ns (WNS 0, TNS 0 in every mode and corner) |
| Hold, every corner and mode, 50 ps uncertainty | >= 0 | +0.070 ns (shift, fast); func fast +0.074 ns |
| Scan shift at 25 MHz | >= 0 | setup +15.76 ns at slow, hold +0.070 ns at fast |
| Port budgets and skew at port registers | as specified | pass (sdc and clocks checks) |
| Clock slew at register pins, typical | <= 150 ps | 105.5 ps |
| Verdict latency | <= 26 cycles | 20 cycles |
| Throughput | 1,023 cycles per lane-epoch | 1,023 |
| Utilization after placement | 52% | 52.0% (55.4% after routing) |
| Outline | 1.5:1, die area <= 3,230,000 um2 | 2,200.32 x 1,466.64 um, 3,227,077 um2 |
| Static IR drop | <= 3% per rail | 0.030% (VDD and VSS) |
| Idle power / full load | <= 15% | 12.0% (4.07 of 33.93 mW) |
| Two lanes busy / full load | <= 40% | 34.9% (11.85 of 33.93 mW) |
| Flops behind clock gates | >= 85% | 97.5% (11,654 of 11,957) |
| DRC (kit deck, main and extra rules), LVS, antenna | clean | clean |
| Coverage, lines and branches | >= 90% | 99.7%, 98.5% |
| Mutants, all and control | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 |
| Equivalence, final netlist to RTL | proved | proved (99 of 37,140 points by 20,000 random cycles) |

The standard-cell power in run 13 was 4.07 mW idle, 11.85 mW with two
lanes busy and 33.93 mW at full load; the SRAMs add 0.001, 0.006 and
0.021 mW by their models. Before the lane gates (run 10) idle was
15.2% of full load.

The block has 56,790 cells after synthesis (74,622 placed after the
clock tree and repair). The plan's size of about 32,000 cells was
corrected at first synthesis (specification, section 12): the
scheduler holds the 512 slots three times in flops and the statistics
unit two epochs of per-lane registers, far above the plan's estimates
for those units. `LANES` = 8 is kept because a trial at 6 lanes missed
the two-lane power target. This is a corrected estimate, not a met
target.

## Open items and known limits

- Mutant survivors (the bars are met): a second SHIFT limit behind the
  first, two lost resets on pipeline flops that are read only with a
  reset valid bit or copied from a reset flop, the marker-cycle limit
  after a compute reset (its early events meet only reset values), the
  term `!selecting` stuck at 1 in the noise-floor initialization's quiet
  condition, a lane's result flag stuck at 1, which only holds its lane
  gate open, and the sample port's clock enable stuck at 1. Each was
  judged to change no port behaviour; for the marker-cycle limit and the
  lane's result flag this was confirmed by comparing the port traces of
  the real and the mutated RTL over several runs.
- The specification does not say what the round-robin pointer holds
  when an early marker cuts a selection still in progress. The model
  moves it at cycle 40; the RTL moves it when the first pass ends. No
  case cuts an epoch in that window.
- The flow has run at `LANES` = 8 only (review finding DR-15).
- The padding that brings the trunk's ungated registers near the mean
  clock arrival costs about 0.6 mW in idle (run 12 record).
- Power leaves out glitches, and the SRAM power rests on the models'
  internal-power tables.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | The test command: model self test and case regeneration, sign-off function checks with the lane-gate fault, flow through placement with its checks, equivalence of the placed netlist, early sign-off |
| `make bench` | Every testbench run on the RTL, with Verilator |
| `make place` | Synthesis, floorplan, grid, scan, placement |
| `make layout-finish gds image` | Clock tree, routing, fill, final report, GDS, picture |
| `make signoff` | The layout from a clean checkout to GDS, the whole sign-off and every project check |
| `make power-breakdown POWER_STAGE=final` | The three power workloads on the routed layout, by unit and by group |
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
