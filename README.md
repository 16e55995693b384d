<!-- ------------------------------------------------------------------
     README.md
     Chineridge-SPRT sequential verifier block
     ------------------------------------------------------------------ -->

# Chineridge-SPRT sequential verifier

`sprt_verifier` is the weak-satellite verifier of a high-sensitivity GNSS
receiver chip. Acquisition hands it candidate peaks (PRN, code phase,
carrier Doppler). The block replays the snapshot sample stream against
each candidate, one 1 ms epoch at a time, in six correlator lanes, and
a shared statistics unit runs a Wald sequential test on the noncoherent
power until the candidate is accepted, rejected or reaches its maximum
dwell. It is a flat block on IHP SG13G2 with five SRAM macros, clocked
at 137 MHz, and is handed to chip integration as GDS, LEF, Liberty,
netlist, SPEF, SDC and notes.

![Routed layout of release 4.0](doc/layout_image.png)

## Status

This is release 4.0 of the block, the six-lane derivative. It sets
`LANES` = 6 on release 3.0's RTL by the lane-count rule of the
specification (section 12): the lane count nearest the requirements'
size of about 32,000 cells whose two-lane power meets 40% of full load.
Each lane, the statistics unit, the scheduler, the ring and every port
keep release 3.0's function. What follows from the lane count changes:
the block completes **six candidate-epochs per 1,023 cycles** (eight
in release 3.0), `ID` reads 0x5350_0601, the verdict latency is 18
cycles, and the block is laid out on an outline derived again from the
6-lane netlist at 52% (specification, sections 13.1 and 19). The die is
1,972.80 x 1,315.44 um, 11.1% smaller than release 3.0's, and every pin
keeps its name, direction, layer, edge and order while its position
follows the new edges. Its build inputs are those of commit
`876318c`; later commits change only documents, records, the
layout pictures and `tb/pending`.

- **Run 45**, `make signoff SIGNOFF_FLAGS=--record` from a clean
  checkout of `876318c` (44 minutes): **SIGNOFF OPEN**, 28 checks
  passed (the kit's extra DRC rules among them) and the mutant check is
  open on its row in `tb/pending` (25 of 30 under a bar of 26); figures
  recorded in `runs/signoff.csv`. Its layout is byte for byte run 44's.
  Every project check passed: floorplan 50 of 50, scan shift through
  seven chains of 1,102 flops and one of 1,101, four-state reset 11 of
  11, no TopMetal2, spares 620 of 620 (and every planted spare fault
  found), clock report, gated flops 98.2% (8,748 of 8,911), hand-off
  views 21 + 3, the abstract against release 3.0's (7 of 7: pins equal
  by name, direction, layer, edge and order) and the power workloads
  12 of 12 at the release 4.0 targets (`runs/excerpts/signoff_run45.txt`,
  `runs/release_4_0.rst`).
- **Run 46**, `signoff run --release` on the same layout (14
  minutes): **SIGNOFF FAIL** on the mutant check alone (a release
  allows no open item), 29 checks passed with the record check against
  run 45 (17 of 17); it left out the kit's extra DRC rules, which it
  does not run above 10,000 cells (they passed in run 45), and did not
  check density (`runs/excerpts/signoff_release_4_0.txt`).

Release 4.0 is therefore **not signed off**. The one open item is the
mutant check: 25 of 30 (bar 26) and 16 of 20 of its control draw (bar
14). The smaller design lets some of the check's proofs end, and two
mutants were proved equivalent and replaced; the five survivors and
the four control survivors change no output in any bench run or reset
sweep at six lanes (`runs/mutants_4_0.rst`).

The hand-off views (`make handoff`) come from the release 4.0 layout.
`make handoff-compare` against release 3.0's abstract
(`handoff/sprt_verifier.release.lef`, made from run 41's layout)
passes 7 of 7 and lists every pin's move (west pins down by 2.1 to
39.5 um, east pins by 39.9 um, south and north pins up to 119.0 um
toward the west). The chip must take every view again, route to the
new footprint and offer candidates at the six-lane rate (integration
notes, section 17).

![Spare clusters (green) and revision cells (yellow) of release 4.0](doc/spares_image.png)

### Metal-only ECO rehearsal

`make eco-metal` took a copy of release 4.0's routed database (run
44's layout) and `eco/revision_0x02.txt`: bit 0 of the revision moves
from its tie to the other-level tie beside it, and bit 1 goes through
`spare_c06_r06_inv0`, the spare inverter nearest to its load (112.6
um). The stage rerouted five nets in 3 s with every cell as at the
start, and `signoff run signoff/sprt_verifier_metal.toml --only
frozen,routing,antenna,drc,lvs,equiv` gave all six PASS: frozen 8 of 8
(`cells_added` 0, `nets_rerouted` 5; placement, base layers, pins, pin
order, outline, clock tree, TopVia1 and TopMetal1 unchanged), routing,
antenna, the kit's DRC deck (862 rules, 0 violations), LVS, and the
equivalence with the RTL copy whose revision is 0x02; the spare check
reads 0x02 on the rehearsed layout (`runs/metal_eco_rehearsal.rst`,
section 5).

Releases 1.0 to 3.0 are rebuilt from their own commits, in a clean
checkout of each:

| Release | Commit | Rebuild | Layout |
|---|---|---|---|
| 1.0 | `cfa400a` | `make signoff` | `build/flow` |
| 1.1 | `fca1bef` | `make signoff` (the ECO on release 1.0's database) | `build/eco/flow` |
| 1.2 | `f861381` | `make signoff` (release 1.1's ECO, then release 1.2's on it) | `build/eco2/flow` |
| 2.0 | `1e65344` | `make signoff` (run 29, SIGNOFF OPEN on the mutant row) | `build/flow` |
| 2.1 | `841bf10` | `make signoff` (run 37, SIGNOFF OPEN on the mutant row) | `build/flow` |
| 3.0 | `f7663c4` | `make signoff` (run 41, SIGNOFF OPEN on the mutant row), eight lanes | `build/flow` |

Their last sign-off is run 20 (release 1.0, 1.1 and 1.2 **SIGNOFF
PASS**) and run 21 (release 1.2, `--release`, **SIGNOFF PASS**).

## Targets and results

Figures come from run 45 on the release 4.0 layout (commit `876318c`),
from the sign-off's report and from the project's checks in the same
run, with release 3.0's (run 41) beside them. Hold and delay cells come
from `make hold-cells` on the same layout (run 44's, byte for byte).
Power figures are typical-corner estimates from testbench activity
without cell delays.

| Target | Requirement | Release 4.0 | Release 3.0 |
|---|---|---|---|
| Compute clock, setup at slow, 5% OCV, 0.22 ns uncertainty | 7.30 ns | +0.732 ns (WNS 0, TNS 0 in every mode and corner); typ +1.981, fast +2.498 ns | +0.851 ns; typ +1.888, fast +2.439 ns |
| Hold, every corner and mode, 50 ps uncertainty | >= 0 | func +0.149 / +0.093 / +0.032 ns (slow, typ, fast) | +0.175 / +0.096 / +0.018 ns |
| Scan shift at 25 MHz | >= 0 | setup +15.919 / +18.843 / +19.195 ns, hold +0.149 / +0.093 / +0.032 ns | setup +16.113 / +18.832 / +19.222, hold +0.104 / +0.046 / +0.018 ns |
| Port budgets and skew at port registers | as specified | pass (sdc and clocks checks), port skew 0.823 ns | pass, 0.836 ns |
| Clock slew at register pins, typical | <= 150 ps | 101.7 ps | 106.7 ps |
| Verdict latency | <= 26 cycles | 18 cycles | 20 cycles |
| Throughput | 1,023 cycles per lane-epoch, lanes in proportion | 1,023 (six candidate-epochs per 1,023 cycles) | 1,023 (eight) |
| Cells after synthesis (release 4.0 target) | <= 40,000 | 39,947 | 47,402 |
| Utilization | 52% after placement | 51.9% after placement, 53.7% after routing | 51.9%, 53.7% |
| Outline | 1.5:1, die area <= 3,230,000 um2 | 1,972.80 x 1,315.44 um (2,595,100 um2), pins on release 3.0's edges in its order | 2,091.84 x 1,394.82 um (2,917,740 um2) |
| Static IR drop | <= 3% per rail | 0.030% (0.36 mV) | 0.034% |
| Idle power (release 4.0 target) | <= 1.293 mW | 1.148 mW | 1.293 mW |
| Two lanes busy (release 4.0 target) | <= 7.811 mW | 7.711 mW | 7.811 mW |
| Full load (release 4.0 target) | <= 26.826 mW | 20.197 mW | 26.826 mW |
| Idle power / full load | <= 15% | 5.7% | 4.8% |
| Two lanes busy / full load | <= 40% | 38.2% | 29.1% |
| Flops behind clock gates | >= 85% | 98.2% (8,748 of 8,911) | 98.3% (10,274 of 10,449) |
| Hold cells and delay cells (release 4.0 target) | <= 1,210 | 787 (300 hold cells, 487 delay cells; 171 are both) | 1,210 (612 hold cells, 598 delay cells; 232 are both) |
| Spare cells | 1% to 3%, every cell within 150 um of a cluster | 1,344 (2.61%), farthest cell 111.8 um | 1,470 (2.42%), 108.1 um |
| DRC (kit deck, main and extra rules), LVS, antenna | clean | clean | clean |
| Coverage, lines and branches | >= 90% | 99.9%, 98.9% | 99.9%, 98.9% |
| Mutants, all and control | 26 of 30, 14 of 20 | **24 of 30** (open, `tb/pending`), 16 of 20 | 25 of 30, 16 of 20 |

Cells by unit after synthesis (specification, sections 12 and 19) are
given below against release 3.0 and the plan's estimates at six lanes;
`make unit-kinds` divides each by kind.

| Unit | Plan at 6 lanes | Release 4.0 | Release 3.0 (8 lanes) |
|---|---|---|---|
| Lanes | 15,000 (6 x 2,500) | 17,952 (6 x 2,992) | 23,920 (8 x 2,990) |
| Statistics unit | 6,500 | 9,417 | 10,341 |
| Dwell scheduler | 3,500 | 9,178 | 9,336 |
| Other units | 3,600 | 3,400 | 3,805 |
| Total | 28,600 | 39,947 | 47,402 |

The block is 7,947 cells over the requirements' 32,000. The scheduler
holds the 512 slots three times in flops and the statistics unit two
epochs of per-lane registers with their Y values and noise floors, so
both stay far over the plan at any lane count (specification, section
12). Flops fell from 10,344 to 8,815.

The first 6-lane layout (run 43) held 1,261 hold and delay cells,
over the target, 478 of them on paths from the slot pool's active bits
to the selection snapshot, whose clock tree lay 0.4 ns deeper. The
clock balance now pads the 16 active-bit gates to follow the
snapshot's latest arrival less 0.2 ns, and that class fell to none
(`runs/release_4_0.rst`).

The equivalence of the final netlist with the RTL (run 45's `rtl`
check, with `scan_en` at 0) is not a full proof: 100 of 27,719 compare
points, the registers of the statistics unit's multiplier halves, rest
on 20,000 random cycles, as in release 3.0. The synthesized netlist's
check (`equiv`) and the equivalence of the placed netlist in CI are
proofs.

The bench has 12 runs over 77 case folders built for six lanes, and
`make bench-lanes` plays four of them at eight lanes on a copy of the
RTL, since a selection delayed by a cut first pass can occur only
above six lanes (review R9-2). Four case descriptions were rewritten
to build at both lane counts with every check kept. CI took 14.7
minutes (879 s, 5 steps passed) in a fresh clone of `4ebca76` with an
empty HOME, alone on the machine, and 1,121 s in a fresh clone of
`876318c` beside run 45.

## Open items and known limits

- The mutant check (above): 25 of 30 in run 45 and 24 of 30 in a run
  of the check alone on the same RTL, under the bar of 26, listed in
  `tb/pending` with the survivors traced in `runs/mutants_4_0.rst`.
  Each of its proofs runs under a CPU limit of 20 s, so whether the
  scheduler gate's enable stuck at 1 is proved equivalent differs from
  run to run. That survivor changes no output and is caught by the
  bench's gate window check, which the sign-off cannot run.
- The two-lane power ratio is 38.2%, 1.8 points inside its limit, and
  the two-lane power 0.10 mW inside its target (release 3.0's figure).
- The gate enables' completeness rests on the RTL's simulation checks
  and the gate window check over the bench runs, not on a proof.
- The selector's waiting and cut-pass launches never act at six lanes.
  They are kept for 7 to 12 lanes and are covered only by `make
  bench-lanes` at eight lanes, on the RTL (review R9-2). No layout was
  made at eight lanes from this tree.
- The active-bit queue's path above eight lanes (review R8-9) was
  checked on the slot pool alone.
- The loader's context bus is driven from its accumulator and toggles
  between strobes (review R8-7); the power check measures it with the
  rest, and it was not measured apart.
- The rehearsal did not run the bench on the copy with revision 0x02,
  since the locked bench reads `ID[7:0]` as 0x01.
- The quiet-block cases hold each compute reset for the bench's 8
  cycles; the 4-cycle minimum is met only by the `resets` run's
  directed part, in traffic (review R7-7). A ring request exactly one
  cycle before a marker in a quiet block is not covered, and the offer
  at cycle 39 after idle is covered only in traffic (`offers_any`).
- The SRAM clocks arrive well before the gated registers' mean, which
  gives the SRAM read path that time and takes it from the address and
  write data paths (specification, section 9.4).
- Not reached by any case: a wrap of the 16-bit stream epoch count
  (interface row 29, the one obligation; review R5-1), compute resets
  shorter than 8 cycles (R6-2), an indirect write that a compute reset
  meets (row 31; the model does not follow it), and a status read soon
  after a ring reset inside a case (row 33, R6-10).
- The model's crossing windows are wider than the testbench's clocks
  produce (the late synchronizer edge never occurs in simulation), so
  some listed outcomes are never taken in the bench.
- The bench holds offers in order, so of several slots freed in
  consecutive cycles only the first can meet an offer presented in its
  own free cycle.
- The model's generator defaults to eight lanes and is left unchanged;
  `make cases` and CI pass the top level's lane count (review R9-3).
- Power leaves out glitches, and the SRAM power rests on the models'
  internal-power tables.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | The test command: model self test and case regeneration (six lanes, and the 8-lane cases of `make bench-lanes`), the lock, design, bench, coverage and mutant checks, `make bench` and `make bench-lanes` with the lane-gate, unit-gate and gate-window faults, flow through placement with its checks and the spare check, equivalence of the placed netlist, early sign-off |
| `make bench` | Every testbench run, with Verilator, and the gate window check |
| `make bench-lanes` | The runs `idle`, `two_lanes`, `epochs` and `reinit` on a copy of the RTL at `LANES` = 8, with their cases built at eight lanes |
| `make cases` | Rebuilds every test case for the top level's lane count (`CASES=NAME` for one) |
| `make unit-kinds`, `make unit-kinds-bad` | Cells and area of each unit by kind from the synthesized netlist (specification section 12.1), and the same on a copy with a cell type that no Liberty file holds, which must fail |
| `make outline` | The outline, spare grid and pin mode derived from the synthesized netlist at 52% (specification section 13.1) |
| `make place`, `make layout-finish gds` | The layout, to placement or to GDS |
| `make signoff` | The layout from a clean checkout, its sign-off and every project check, the power targets among them |
| `make check-spares`, `make check-spares-bad` | The spare grid, clusters, ties, reach, share and revision cells of the final layout, and the same on a copy with planted faults |
| `make hold-cells` | Hold and delay cells of the final layout sorted by path class |
| `make power-breakdown POWER_STAGE=final` | The three power workloads on the routed layout, by unit and by clock level |
| `make handoff`, `make handoff-compare` | The integrator's views in `build/handoff/`, and their abstract against release 3.0's: pins by name, direction, layer, edge and order, with every move listed |
| `make eco ECO_PATCHES=... ECO_ENDPOINTS=...` | The ECO stage: a patched copy, its synthesis and the cones of the named registers copied into the routed database, to GDS |
| `make eco-metal-gds signoff-run-eco-metal ECO_METAL_CHANGES=... ECO_METAL_REVISION=...` | The metal-only ECO: a change list of connections on spare and revision cells applied to the routed layout, the touched nets routed again, to GDS, and its sign-off against the RTL with the new revision; `make eco-metal-bad` runs the bad change lists |
| `python3 model/generate.py --lanes 6` | The model's generator itself, which `make cases` calls |

The project needs the sign-off command `signoff`, the synthesis,
router, simulator and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, KLayout, `patch` (for the ECO stage) and the IHP SG13G2
kit (`$PDK_ROOT`). `build/` is created by the build.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan and spare cells, clocking and clock gating, sizes by unit and kind, the outline rule and releases 1.1 to 4.0
- [doc/interface.rst](doc/interface.rst): ports, words, ring frames, registers, and the outcome of every request: modelled cases, races and the one obligation
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, with the host's view of release 1.2 (section 13), release 2.0's power and views (section 14) release 2.1's spares and revision (section 15), release 3.0's outline and pins (section 16) and release 4.0's lane count, outline and pins (section 17)
- [runs/README.rst](runs/README.rst): the table of layout runs and a record of each
- [tests/cases/README.rst](tests/cases/README.rst), [tb/README.rst](tb/README.rst): test cases and testbench
