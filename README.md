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

![Routed layout of release 3.0](doc/layout_image.png)

## Status

This is release 3.0 of the block. It keeps release 2.1's function,
cycles, interface and register values, recovers area in the dwell
scheduler, the statistics unit and the lanes, and lays the block out on
an outline derived again from the new netlist at 52% (specification,
sections 13.1 and 18). It is a derivative for the chip, not a drop-in:
the die is 2,091.84 x 1,394.82 um (9.6% smaller than release 2.1's),
and every pin keeps its name, direction, layer, edge and order while
its position follows the new edges. Its build inputs are those of
commit `f7663c4`; later commits change only documents, records, the
layout pictures and `tb/pending`.

- **Run 41**, `make signoff SIGNOFF_FLAGS=--record` from a clean
  checkout of `f7663c4` (56 minutes): **SIGNOFF OPEN**,
  28 checks passed (the kit's extra DRC rules among them) and
  the mutant check is open on its row in `tb/pending` (25 of 30 under a
  bar of 26); figures recorded in `runs/signoff.csv`. Every project
  check passed: floorplan 50 of 50, scan shift through 8 chains of
  1,293 flops, four-state reset 11 of 11, no TopMetal2, spares 674 of
  674 (and every planted spare fault found), clock report, gated flops
  98.3% (10,274 of 10,449), hand-off views 21 + 3, the abstract against release
  2.1's (7 of 7: pins equal by name, direction, layer, edge and order)
  and the power workloads 12 of 12 at the release 3.0 targets
  (`runs/excerpts/signoff_run41.txt`, `runs/release_3_0.rst`).
- **Run 42**, `signoff run --release` on the same layout (23
  minutes): **SIGNOFF FAIL** on the mutant check alone (a release
  allows no open item), 29 checks passed with the record check against
  run 41 (17 of 17); it left out the kit's extra DRC rules, which it
  does not run above 10,000 cells (they passed in run 41), and did not
  check density (`runs/excerpts/signoff_release_3_0.txt`).

Release 3.0 is therefore **not signed off**. The open items are the
mutant check and the cell target. The check now catches 25 of 30 (bar
26) and 16 of 20 of its control draw (bar 14); its five survivors are
traced in `runs/mutants_3_0.rst`, and its proofs, which would replace
output-equivalent mutants, still stop at their limit. The block has
47,402 cells after synthesis against the release target of 46,000
(release 2.1: 56,895); the lanes beat their target, the scheduler
missed its own by 36 cells and the statistics unit by 541, after three
attempts each, because the state that remains is live.

The hand-off views (`make handoff`) come from the release 3.0 layout.
`make handoff-compare` against release 2.1's abstract
(`handoff/sprt_verifier.release.lef`) passes 7 of 7 and lists every
pin's move (west and east edges up to 35.7 um, south and north up to
108.5 um toward the west). The chip must take every view again and
route to the new footprint (integration notes, section 16).

![Spare clusters (green) and revision cells (yellow) of release 3.0](doc/spares_image.png)

### Metal-only ECO rehearsal

`make eco-metal` took a copy of release 3.0's routed database and
`eco/revision_0x02.txt`: bit 0 of the revision moves from its tie to the
other-level tie beside it, and bit 1 goes through `spare_c07_r06_inv0`,
the spare inverter nearest to its load (83.6 um). The stage rerouted
five nets in 3 s with every cell as at the start, and `signoff run
signoff/sprt_verifier_metal.toml --only
frozen,routing,antenna,drc,lvs,equiv` gave all six PASS: frozen 8 of 8 (placement, base layers, pins, pin order, outline, clock tree, TopVia1 and TopMetal1 unchanged), routing, antenna, the kit's DRC deck (862 rules, 0 violations), LVS, and the equivalence with the RTL copy whose revision is 0x02; the spare check reads 0x02 on the rehearsed layout. In release
2.1's rehearsal the frozen figure `cells_added` read 1 with no cell
added: the start netlist and DEF showed the other-level tie of bit 0,
the only cell of the change with no connected pin before it, and every
spare and revision cell of the layout in the hand-off netlist. Release
3.0 gives each other-level tie a net of its own without a load, and its
rehearsal reads `cells_added` 0 (`runs/metal_eco_rehearsal.rst`).

Releases 1.0 to 2.1 are rebuilt from their own commits, in a clean
checkout of each:

| Release | Commit | Rebuild | Layout |
|---|---|---|---|
| 1.0 | `cfa400a` | `make signoff` | `build/flow` |
| 1.1 | `fca1bef` | `make signoff` (the ECO on release 1.0's database) | `build/eco/flow` |
| 1.2 | `f861381` | `make signoff` (release 1.1's ECO, then release 1.2's on it) | `build/eco2/flow` |
| 2.0 | `1e65344` | `make signoff` (run 29, SIGNOFF OPEN on the mutant row) | `build/flow` |
| 2.1 | `841bf10` | `make signoff` (run 37, SIGNOFF OPEN on the mutant row) | `build/flow` |

Their last sign-off is run 20 (release 1.0, 1.1 and 1.2 **SIGNOFF
PASS**) and run 21 (release 1.2, `--release`, **SIGNOFF PASS**).

## Targets and results

Figures come from run 41 on the release 3.0 layout (commit `f7663c4`),
from the sign-off's report and from the project's checks in the same
run, with release 2.1's (run 37) beside them. Power figures are
typical-corner estimates from testbench activity without cell delays.

| Target | Requirement | Release 3.0 | Release 2.1 |
|---|---|---|---|
| Compute clock, setup at slow, 5% OCV, 0.22 ns uncertainty | 7.30 ns | +0.851 ns (WNS 0, TNS 0 in every mode and corner); typ +1.888, fast +2.439 ns | +0.830 ns; typ +1.861, fast +2.432 ns |
| Hold, every corner and mode, 50 ps uncertainty | >= 0 | func +0.175 / +0.096 / +0.018 ns (slow, typ, fast) | +0.141 / +0.079 / +0.030 ns |
| Scan shift at 25 MHz | >= 0 | setup +16.113 / +18.832 / +19.222 ns, hold +0.104 / +0.046 / +0.018 ns | setup +16.096 / +18.642 / +19.064, hold +0.141 / +0.079 / +0.021 ns |
| Port budgets and skew at port registers | as specified | pass (sdc and clocks checks), port skew 0.836 ns | pass, 0.776 ns |
| Clock slew at register pins, typical | <= 150 ps | 106.7 ps | 110.4 ps |
| Verdict latency | <= 26 cycles | 20 cycles | 20 cycles |
| Throughput | 1,023 cycles per lane-epoch | 1,023 | 1,023 |
| Cells after synthesis (release 3.0 target) | <= 46,000 | **47,402** (open, `tb/pending`) | 56,895 |
| Utilization | 52% after placement | 51.9% after placement, 53.7% after routing | 52.6%, 54.2% |
| Outline | 1.5:1, die area <= 3,230,000 um2 | 2,091.84 x 1,394.82 um (2,917,740 um2), pins on release 2.1's edges in its order | 2,200.32 x 1,466.64 um |
| Static IR drop | <= 3% per rail | 0.034% (0.41 mV) | 0.028% |
| Idle power (release 3.0 target) | <= 1.307 mW | 1.293 mW | 1.307 mW |
| Two lanes busy (release 3.0 target) | <= 8.679 mW | 7.811 mW | 8.679 mW |
| Full load (release 3.0 target) | <= 29.832 mW | 26.826 mW | 29.832 mW |
| Idle power / full load | <= 15% | 4.8% | 4.4% |
| Two lanes busy / full load | <= 40% | 29.1% | 29.1% |
| Flops behind clock gates | >= 85% | 98.3% (10,274 of 10,449) | 98.5% (11,889 of 12,064) |
| Hold cells and delay cells (release 3.0 target) | <= 1,700 | 1,210 (612 hold cells, 598 delay cells; 232 are both) | 1,619 |
| Spare cells | 1% to 3%, every cell within 150 um of a cluster | 1,470 (2.42%), farthest cell 108.1 um | 1,470 (2.06%), 125.9 um |
| DRC (kit deck, main and extra rules), LVS, antenna | clean | clean | clean |
| Coverage, lines and branches | >= 90% | 99.9%, 98.9% | 99.9%, 99.1% |
| Mutants, all and control | 26 of 30, 14 of 20 | **25 of 30** (open, `tb/pending`), 16 of 20 | 23 of 30, 16 of 20 |

Cells by unit after synthesis (specification, section 18.4) are given
below; `make unit-kinds` divides each by kind.

| Unit | Release 2.1 | Target | Release 3.0 |
|---|---|---|---|
| Dwell scheduler | 11,970 | 9,300 | 9,336 |
| Statistics unit | 11,097 | 9,800 | 10,341 |
| Lane (each of 8) | 3,762 | 3,100 | 2,990 |
| Other units | 3,732 | | 3,805 |
| Total | 56,895 | 46,000 | 47,402 |

Flops fell from 11,959 to 10,344. The scheduler's slot bits are written
as toggles and searched with one group selection, its loader's
arithmetic runs in one accumulator, and its active bits take one write
a cycle; the statistics unit shares one adder between the prefetch and
the LLR sum and gates its next identities per lane; each lane drops
stored multiples of its steps, the live noise mask and the start
selections, and holds its accumulators and result words in 17 bits,
since an epoch sum never leaves +-49,104. The plan was reviewed before
the RTL changed (design review R8-1 to R8-8) and the one later change
after it (R8-9, a snapshot that could miss an activation above eight
lanes, fixed; R8-10).

The equivalence of the final netlist with the RTL (run 41's `rtl`
check, with `scan_en` at 0) is not a full proof: 100 of 32,306 compare points, the registers of the statistics unit's multiplier halves, rest on 20,000 random cycles, as in release 2.1. The synthesized netlist's check
(`equiv`) and the equivalence of the placed netlist in CI are proofs.

The bench has 12 runs over 77 case folders (about 1.25 million stream
cycles). CI took 16.6 minutes (993 s, 5 steps passed) in a fresh clone
of `1c7b7b4` with an empty HOME, alone on the machine, and 996 s on
`3cf9fc6` beside run 42.

## Open items and known limits

- The mutant check (above): 25 of 30 under the bar of 26, listed in
  `tb/pending` with the survivors traced in `runs/mutants_3_0.rst`.
  One survivor is the scheduler gate's enable stuck at 1; it changes no
  output, fails the power check and is caught by the bench's gate
  window check, which the sign-off cannot run.
- The cell target of release 3.0: 47,402 against 46,000, listed in
  `tb/pending` (specification, section 18.4).
- The gate enables' completeness rests on the RTL's simulation checks
  and the gate window check over the bench runs, not on a proof.
- The active-bit queue's path above eight lanes (review R8-9) was
  checked on the slot pool alone, by an exhaustive search of verdict
  and activation timings and random trials at `LANES` = 6 to 12; the
  bench and the flow build `LANES` = 8 only, where that path is not
  built.
- The loader's context bus is driven from its accumulator and toggles
  between strobes (review R8-7); the power check measures it with the
  rest, and it was not measured apart.
- The rehearsal did not run the bench on the copy with revision 0x02,
  since the locked bench reads `ID[7:0]` as 0x01; its `rtl` check
  against that copy passed, with 100 compare points on random cycles.
  Release 3.0 reads the same `ID` as release 2.1.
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
- The flow has run at `LANES` = 8, and a placement at 6 for the power
  estimate of section 18.4 (review finding DR-15).
- Power leaves out glitches, and the SRAM power rests on the models'
  internal-power tables.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | The test command: model self test and case regeneration, the lock, design, bench, coverage and mutant checks, `make bench` with the lane-gate, unit-gate and gate-window faults, flow through placement with its checks and the spare check, equivalence of the placed netlist, early sign-off |
| `make bench` | Every testbench run, with Verilator, and the gate window check |
| `make unit-kinds`, `make unit-kinds-bad` | Cells and area of each unit by kind from the synthesized netlist (specification section 12.1), and the same on a copy with a cell type that no Liberty file holds, which must fail |
| `make outline` | The outline, spare grid and pin mode derived from the synthesized netlist at 52% (specification section 13.1) |
| `make place`, `make layout-finish gds` | The layout, to placement or to GDS |
| `make signoff` | The layout from a clean checkout, its sign-off and every project check, the power targets among them |
| `make check-spares`, `make check-spares-bad` | The spare grid, clusters, ties, reach, share and revision cells of the final layout, and the same on a copy with planted faults |
| `make hold-cells` | Hold and delay cells of the final layout sorted by path class |
| `make power-breakdown POWER_STAGE=final` | The three power workloads on the routed layout, by unit and by clock level |
| `make handoff`, `make handoff-compare` | The integrator's views in `build/handoff/`, and their abstract against release 2.1's: pins by name, direction, layer, edge and order, with every move listed |
| `make eco ECO_PATCHES=... ECO_ENDPOINTS=...` | The ECO stage: a patched copy, its synthesis and the cones of the named registers copied into the routed database, to GDS |
| `make eco-metal-gds signoff-run-eco-metal ECO_METAL_CHANGES=... ECO_METAL_REVISION=...` | The metal-only ECO: a change list of connections on spare and revision cells applied to the routed layout, the touched nets routed again, to GDS, and its sign-off against the RTL with the new revision; `make eco-metal-bad` runs the bad change lists |
| `python3 model/generate.py --lanes 6` | Rebuilds every test case from its description |

The project needs the sign-off command `signoff`, the synthesis,
router, simulator and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, KLayout, `patch` (for the ECO stage) and the IHP SG13G2
kit (`$PDK_ROOT`). `build/` is created by the build.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan and spare cells, clocking and clock gating, sizes by unit and kind, the outline rule and releases 1.1 to 3.0
- [doc/interface.rst](doc/interface.rst): ports, words, ring frames, registers, and the outcome of every request: modelled cases, races and the one obligation
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, with the host's view of release 1.2 (section 13), release 2.0's power and views (section 14) release 2.1's spares and revision (section 15) and release 3.0's outline and pins (section 16)
- [runs/README.rst](runs/README.rst): the table of layout runs and a record of each
- [tests/cases/README.rst](tests/cases/README.rst), [tb/README.rst](tb/README.rst): test cases and testbench
