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
dwell. It is a flat block on IHP SG13G2 with five SRAM macros, in two
speed grades on one layout, 160 MHz and 137 MHz, and is handed to chip
integration as GDS, LEF, Liberty, netlist, SPEF, SDC and notes.

![Routed layout of release 4.1](doc/layout_image.png)

## Status

This is release 4.1 of the block, its 160 MHz speed grade. It is one
layout of release 4.0's function (six lanes, the same RTL, model,
testbench and cases) closed at **160 MHz (6.25 ns)** at the slow corner
with 5% OCV, on release 4.0's outline with every pin in release 4.0's
position, and signed off at both 160 MHz and 137 MHz, so that the chip
can take either grade in one footprint (specification, section 20).
`GRADE` in the Makefile chooses the grade (160 unless given); the
functional constraints hold both grades' period and port budgets, and
the flow builds the 160 MHz layout. Its build inputs are those of
commit `a6da4ec`; later commits change only documents, records,
pictures, `tb/pending` and CI.

No RTL changed: synthesis at 6.25 ns at high effort closes every path
class (39,922 cells). The flow changed to hold the energy per cycle
and hold in shift: spare setup slack goes back to area and power, scan
enable stays out of functional setup repair, the shift pads on the ring
clock mux are delay cells, shift hold is repaired again on the global
routes, scan chains end on flops with a reset, the clock trunk's branch
levels are removed after the tree, and the port hold margin is 0.02 ns
(`runs/release_4_1.rst`).

- **Run 62**, `make signoff SIGNOFF_FLAGS=--record` from a clean
  checkout of `a6da4ec`: the 160 MHz layout, its sign-off at both
  grades, the metal-only ECO rehearsal and every project check.
  At 160 MHz **SIGNOFF FAIL**: 25 checks passed (the kit's extra DRC
  rules among them), the bench and gate-level runs are open on their
  rows in `tb/pending`, and coverage and mutants ended in an error
  behind the ring run's miss, which `tb/pending` did not yet list at
  `a6da4ec` (it does from `0932f61`, where both checks are open). At
  137 MHz **SIGNOFF OPEN**: 28 checks passed and the mutant check is
  open on its row (24 of 30 under a bar of 26). Both runs' figures are
  recorded in `runs/signoff.csv`. The rehearsal passed its six checks.
  Every project check passed: floorplan 50 of 50, scan shift through
  seven chains of 1,102 flops and one of 1,101, four-state reset 11 of
  11, no TopMetal2, spares 620 of 620 (and every planted spare fault
  found), clock report, gated flops 98.2% (8,748 of 8,911), hand-off
  views 21 + 3, the abstract against release 4.0's (5 of 5) and the
  power workloads 12 of 12 at 160 MHz and 9 of 9 at 137 MHz. It took
  120 minutes (`runs/excerpts/signoff_run62.txt`,
  `runs/release_4_1.rst`).
- **Runs 63 and 64**, `signoff run --release` on the same layout with
  each grade's configuration (15 minutes each), with the rows of
  `tb/pending` of `ac52ae9`: at 160 MHz **SIGNOFF FAIL**, 26 checks
  passed with the record check against run 62 (17 of 17), and the
  bench, gate-level runs, coverage and mutants failed, since a release
  allows no open item; at 137 MHz **SIGNOFF FAIL** on the mutant check
  alone (25 of 30), 29 checks passed with the record check (17 of 17).
  Both left out the kit's extra DRC rules, which a release of over
  10,000 cells does not run (they passed in run 62), and did not check
  density (`runs/excerpts/signoff_release_4_1.txt`).

Release 4.1 is therefore **not signed off**. The open items are the
mutant check at 137 MHz (24 of 30 under a bar of 26, as in release 4.0
on the same RTL) and, at 160 MHz, the testbench's ring run: its case
`idle_commands` was generated with the ring crossing windows of `clk`
at 7.3 ns and fails at 6.25 ns on the unchanged RTL, so the bench and
gate-level runs of that run fail and the coverage and mutant checks
cannot run behind it (review R10-1). The cases and the model are held
fixed in this release, and the same runs pass at 137 MHz.

The hand-off views (`make handoff`) come from the release 4.1 layout,
with the functional constraints of both grades (`sdc/func_160_final.sdc`,
`sdc/func_137_final.sdc`). `make handoff-compare` against release 4.0's
abstract (`handoff/sprt_verifier.release.lef`, from run 45's layout)
passes 5 of 5: the outline, the 272 pins by name and every pin's
direction, use, layer and shapes (so its position) equal release 4.0's,
as do the obstructions, and only the pins' antenna figures differ. The
chip keeps the block's place and pins and takes every other view again
(integration notes, section 18).

![Spare clusters (green) and revision cells (yellow) of release 4.1](doc/spares_image.png)

### Metal-only ECO rehearsal

`make signoff` rehearses the metal-only ECO on its own routed layout,
which the stage reads and leaves as it is (`signoff-rehearsal`). In run
62 `eco/revision_0x02.txt` moved bit 0 of the revision from its tie to
the other-level tie beside it and took bit 1 through
`spare_c07_r07_inv0`, the spare inverter nearest to its load (65.9
um). The stage rerouted the touched nets in 3 s with every cell as at
the start, and `signoff run signoff/sprt_verifier_160_metal.toml --only
frozen,routing,antenna,drc,lvs,equiv` gave all six PASS: frozen 8 of 8
(`cells_added` 0, `nets_rerouted` 8; placement, base layers, pins, pin
order, outline, clock tree, TopVia1 and TopMetal1 unchanged), routing,
antenna, the kit's DRC deck (862 rules, 0 violations), LVS, and the
equivalence with the RTL copy whose revision is 0x02, synthesized at
6.25 ns; the spare check reads 0x02 on the rehearsed layout (621 of
621, `runs/metal_eco_rehearsal.rst`, section 6).

Releases 1.0 to 4.0 are rebuilt from their own commits, in a clean
checkout of each:

| Release | Commit | Rebuild | Layout |
|---|---|---|---|
| 1.0 | `cfa400a` | `make signoff` | `build/flow` |
| 1.1 | `fca1bef` | `make signoff` (the ECO on release 1.0's database) | `build/eco/flow` |
| 1.2 | `f861381` | `make signoff` (release 1.1's ECO, then release 1.2's on it) | `build/eco2/flow` |
| 2.0 | `1e65344` | `make signoff` (run 29, SIGNOFF OPEN on the mutant row) | `build/flow` |
| 2.1 | `841bf10` | `make signoff` (run 37, SIGNOFF OPEN on the mutant row) | `build/flow` |
| 3.0 | `f7663c4` | `make signoff` (run 41, SIGNOFF OPEN on the mutant row), eight lanes | `build/flow` |
| 4.0 | `876318c` | `make signoff` (run 45, SIGNOFF OPEN on the mutant row), six lanes at 137 MHz | `build/flow` |

Their last sign-off is run 20 (release 1.0, 1.1 and 1.2 **SIGNOFF
PASS**) and run 21 (release 1.2, `--release`, **SIGNOFF PASS**).

## Targets and results

Figures come from run 62 on the release 4.1 layout (commit `a6da4ec`),
from the sign-off's reports at each grade and from the project's
checks in the same run, with release 4.0's (run 45) beside them. Hold
and delay cells come from `make hold-cells` on the same layout. Power
figures are typical-corner estimates from testbench activity without
cell delays; the power targets hold release 4.0's energy per cycle at
160 MHz.

| Target | Requirement | Release 4.1, 160 MHz | Release 4.1, 137 MHz | Release 4.0, 137 MHz |
|---|---|---|---|---|
| Compute clock, setup at slow, 5% OCV, 0.22 ns uncertainty | 6.25 ns (160 MHz), 7.30 ns (137 MHz) | +0.193 ns (WNS 0, TNS 0 in every mode and corner); typ +1.350, fast +1.908 ns | +0.782 ns; typ +1.875, fast +2.433 ns | +0.732 ns; typ +1.981, fast +2.498 ns |
| Hold, every corner and mode, 50 ps uncertainty | >= 0 | func +0.186 / +0.099 / +0.038 ns (slow, typ, fast) | the same | +0.149 / +0.093 / +0.032 ns |
| Scan shift at 25 MHz | >= 0 | setup +16.296 / +18.603 / +19.046 ns, hold +0.148 / +0.099 / +0.038 ns | the same | setup +15.919 / +18.843 / +19.195, hold +0.149 / +0.093 / +0.032 ns |
| Port budgets (shares of the period) and skew at port registers | as specified | pass at 2.483 / 2.826 / 3.125 ns, port skew 0.856 ns | pass at 2.90 / 3.30 / 3.65 ns, 0.856 ns | pass, 0.823 ns |
| Clock slew at register pins, typical | <= 150 ps | 109.1 ps | 109.1 ps | 101.7 ps |
| Verdict latency | <= 26 cycles | 18 cycles (112.5 ns) | 18 cycles (131.4 ns) | 18 cycles |
| Throughput | 1,023 cycles per lane-epoch | 1,023: 938,416 candidate-epochs per second | 1,023: 803,519 per second | 1,023: 803,519 per second |
| Cells after synthesis (release 4.0 target) | <= 40,000 | 39,922 (one netlist for both grades) | 39,922 | 39,947 |
| Utilization | 52% after placement | 51.8% after placement, 53.1% after routing | the same | 51.9%, 53.7% |
| Outline | 1.5:1, die area <= 2,595,200 um2 (160 MHz), <= 3,230,000 um2 | 1,972.80 x 1,315.44 um (2,595,100 um2), every pin at release 4.0's position | the same | the same |
| Static IR drop | <= 3% per rail | 0.037% | 0.032% | 0.030% |
| Idle power (160 MHz: release 4.0's energy per cycle) | <= 1.341 mW at 160 MHz | 1.300 mW | 1.126 mW | 1.148 mW |
| Two lanes busy | <= 9.006 mW at 160 MHz | 8.796 mW | 7.543 mW | 7.711 mW |
| Full load | <= 23.588 mW at 160 MHz | 23.108 mW | 19.797 mW | 20.197 mW |
| Idle power / full load | <= 15% at each clock | 5.6% | 5.7% | 5.7% |
| Two lanes busy / full load | <= 40% at each clock | 38.1% | 38.1% | 38.2% |
| Flops behind clock gates | >= 85% | 98.2% (8,748 of 8,911) | the same | 98.2% |
| Hold cells and delay cells (release 4.0 target) | <= 1,210 | 812 (310 hold cells, 502 delay cells; 159 are both) | the same | 787 |
| Spare cells | 1% to 3%, every cell within 150 um of a cluster | 1,344 (2.67%), farthest cell 108.7 um | the same | 1,344 (2.61%), 111.8 um |
| DRC (kit deck, main and extra rules), LVS, antenna | clean | clean | clean | clean |
| Coverage, lines and branches | >= 90% | cannot run behind the ring run's miss (open) | 99.9%, 98.9% | 99.9%, 98.9% |
| Mutants, all and control | 26 of 30, 14 of 20 | cannot run behind the ring run's miss (open) | **24 of 30** (open), 16 of 20 | 25 of 30, 16 of 20 |
| Testbench and gate-level runs | every run passes | 11 of 12 runs; `ring` fails on `idle_commands` (open) | 12 of 12 | 12 of 12 |

Cells by unit after synthesis are given below against release 4.0;
`make unit-kinds` divides each by kind (`runs/release_4_1.rst`,
section 4).

| Unit | Release 4.1 | Release 4.0 |
|---|---|---|
| Lanes | 17,868 (6 x 2,978) | 17,952 (6 x 2,992) |
| Statistics unit | 9,556 | 9,417 |
| Dwell scheduler | 9,117 | 9,178 |
| Other units | 3,381 | 3,400 |
| Total | 39,922 | 39,947 |

The block stays 7,922 cells over the requirements' 32,000 for the
reasons of release 4.0 (specification, section 12), and flops stay at
8,815.

The equivalence of the final netlist with the RTL (the `rtl` check of
both sign-offs, with `scan_en` at 0) is not a full proof: 100 of 27,719
compare points, the registers of the statistics unit's multiplier
halves, rest on 20,000 random cycles (64 runs, no difference), as in
release 4.0. The synthesized netlist's
check (`equiv`) and the equivalence of the placed netlist in CI are
proofs.

CI took 16.8 minutes (1,005 s, 5 steps passed) in a fresh clone of
`4a87b78` with an empty HOME, alone on the machine, and 16.6 minutes
(998 s) in a fresh clone of `720fd5a` beside run 62; later commits
change documents only.

## Open items and known limits

- At 160 MHz the testbench's `ring` run fails on the case
  `idle_commands`, on the unchanged RTL, because the case was built
  with the ring crossing windows of `clk` at 7.3 ns (W1 22 to 30
  cycles, 26 to 35 at 6.25 ns; review R10-1, specification 20.5). Its
  gate-level runs fail alike, and the coverage and mutant checks cannot
  run behind it. The four items are listed in `tb/pending` for the 160
  MHz configuration; the cases and the model are held fixed in this
  release, and every run passes at 137 MHz.
- At 6.25 ns a ring cycle is exactly eight `clk` cycles, so the
  sign-off's runs at 160 MHz reach the races between the clocks at one
  phase (review R10-2). `make bench BENCH_PERIOD=6.24`, where the
  phase moves 0.08 ns a ring cycle, passes 11 of 12 runs and fails the
  `ring` run on the same case.
- The mutant check at 137 MHz: 24 of 30 in run 62, under the bar of 26,
  on release 4.0's RTL; its survivors are those traced in
  `runs/mutants_4_0.rst`, and each of its proofs runs under a CPU limit
  of 20 s.
- Idle power at 160 MHz is 0.041 mW inside its target and moved by up
  to 0.08 mW between layouts of the same netlist before the trunk's
  levels and the port hold margin were dealt with. The trunk is
  flattened only where its leaf drivers share one polarity and number
  at most eight; otherwise the tree builder's levels stay, and the
  flow reports it.
- The two-lane power ratio is 38.1%, 1.9 points inside its limit.
- The timing views were written with the 160 MHz constraints; their
  arcs do not depend on the period.
- The gate enables' completeness rests on the RTL's simulation checks
  and the gate window check over the bench runs, not on a proof.
- The selector's waiting and cut-pass launches never act at six lanes
  and are covered only by `make bench-lanes` at eight lanes, on the RTL
  (review R9-2). No layout was made at eight lanes from this tree.
- The active-bit queue's path above eight lanes (review R8-9) was
  checked on the slot pool alone.
- The loader's context bus toggles between strobes (review R8-7); the
  power check measures it with the rest, and it was not measured apart.
- The rehearsal did not run the bench on the copy with revision 0x02,
  since the locked bench reads `ID[7:0]` as 0x01.
- The quiet-block cases hold each compute reset for the bench's 8
  cycles; the 4-cycle minimum is met only by the `resets` run's
  directed part, in traffic (review R7-7). A ring request exactly one
  cycle before a marker in a quiet block is not covered, and the offer
  at cycle 39 after idle is covered only in traffic (`offers_any`).
- The SRAM clocks arrive about 1.4 ns before the gated registers' mean,
  which gives the SRAM read path that time and takes it from the
  address and write data paths (specification, sections 9.4 and 20.2).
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
| `make ci` (or `bash .ci/run`) | The test command: model self test, case regeneration (six lanes, and the 8-lane cases of `make bench-lanes`) and the grade's design description, the lock, design, bench, coverage and mutant checks at 137 MHz and the bench at 160 MHz, `make bench` and `make bench-lanes` at 137 MHz with the lane-gate, unit-gate and gate-window faults, the 160 MHz flow through placement with its checks and the spare check, equivalence of the placed netlist, early sign-off at 160 MHz |
| `make bench` | Every testbench run, with Verilator, and the gate window check, at the grade's period (`BENCH_GRADE=137`, or `BENCH_PERIOD=6.24`) |
| `make bench-lanes` | The runs `idle`, `two_lanes`, `epochs` and `reinit` on a copy of the RTL at `LANES` = 8, with their cases built at eight lanes |
| `make cases` | Rebuilds every test case for the top level's lane count (`CASES=NAME` for one) |
| `make unit-kinds`, `make unit-kinds-bad` | Cells and area of each unit by kind from the synthesized netlist (specification section 12.1), and the same on a copy with a cell type that no Liberty file holds, which must fail |
| `make outline` | The outline, spare grid and pin mode derived from the synthesized netlist at 52% (specification section 13.1) |
| `make place`, `make layout-finish gds` | The layout, to placement or to GDS, at `GRADE` (160 unless given) |
| `make path-classes` | The worst setup path of each path class (`PATH_CLASSES_STAGE=place`, `cts`, `grt` or `final`) |
| `make grade-designs` | The design description of the 160 MHz grade, from `design.json` |
| `make signoff` | The layout from a clean checkout, its sign-off at both grades (`build/signoff/full_160`, `full_137`), the metal-only ECO rehearsal and every project check, the power check at both clocks among them |
| `make check-spares`, `make check-spares-bad` | The spare grid, clusters, ties, reach, share and revision cells of the final layout, and the same on a copy with planted faults |
| `make hold-cells` | Hold and delay cells of the final layout sorted by path class |
| `make power-breakdown POWER_STAGE=final POWER_GRADE=160` | The three power workloads on the routed layout at a grade's clock, by unit and by clock level |
| `make handoff`, `make handoff-compare` | The integrator's views in `build/handoff/` with the constraints of both grades, and their abstract against release 4.0's: outline and every pin by name, direction, layer, shape and position |
| `make eco ECO_PATCHES=... ECO_ENDPOINTS=...` | The ECO stage: a patched copy, its synthesis and the cones of the named registers copied into the routed database, to GDS |
| `make eco-metal-gds signoff-run-eco-metal ECO_METAL_CHANGES=... ECO_METAL_REVISION=...` | The metal-only ECO: a change list of connections on spare and revision cells applied to the routed layout, the touched nets routed again, to GDS, and its sign-off against the RTL with the new revision; `make eco-metal-bad` runs the bad change lists |
| `python3 model/generate.py --lanes 6` | The model's generator itself, which `make cases` calls |

The project needs the sign-off command `signoff`, the synthesis,
router, simulator and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, KLayout, `patch` (for the ECO stage) and the IHP SG13G2
kit (`$PDK_ROOT`). `build/` is created by the build.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan and spare cells, clocking and clock gating, sizes by unit and kind, the outline rule and releases 1.1 to 4.1 (section 20: the 160 MHz grade)
- [doc/interface.rst](doc/interface.rst): ports, words, ring frames, registers, and the outcome of every request: modelled cases, races and the one obligation
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, with the host's view of release 1.2 (section 13), release 2.0's power and views (section 14), release 2.1's spares and revision (section 15), release 3.0's outline and pins (section 16), release 4.0's lane count, outline and pins (section 17) and release 4.1's grades (section 18)
- [runs/README.rst](runs/README.rst): the table of layout runs and a record of each
- [tests/cases/README.rst](tests/cases/README.rst), [tb/README.rst](tb/README.rst): test cases and testbench
