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

![Routed layout of release 4.3](doc/layout_image.png)

## Status

This is release 4.3 of the block: release 4.2's RTL and function on a
new layout. Release 4.2 added the settle time of the clock crossings
after a compute reset (specification, sections 9.2 and 21); release 4.3
changes one step of the flow (specification, section 22): the hold
repairs after the clock tree, functional and in scan shift, leave the
paths from the `smp_*`, `cand_*` and `vrd_ready` inputs to the repairs
on the global routes, since the placement's estimate asked delay cells
of them that the routed layout does not need and that switch with the
stream in idle. The layout meets timing at **160 MHz (6.25 ns)** at the
slow corner with 5% OCV, on release 4.0's outline with every pin in
release 4.0's position, goes through sign-off at both 160 MHz and 137
MHz, so that the chip can take either grade in one footprint
(specification, section 20), and meets every power target. `GRADE` in
the Makefile chooses the grade (160 unless given). Its build inputs are
those of commit `41bc854`; later commits change CI (`.ci/run`,
`mk/ci.mk`, the case generator's job order, the grade description's
write), a comment of the metal change list, documents, records,
pictures and `tb/pending`.

- **Run 71**, `make signoff SIGNOFF_FLAGS=--record THREADS=12` from a
  clean checkout of `41bc854`: the 160 MHz layout from synthesis, its
  sign-off at both grades, the metal-only ECO rehearsal and every
  project check (208 minutes). At 160 MHz **SIGNOFF OPEN**: 25
  checks passed (the kit's extra DRC rules among them), and the bench,
  gate-level, coverage and mutant checks are open on their rows in
  `tb/pending`, all behind the `ring` run's miss on `idle_commands`.
  At 137 MHz **SIGNOFF OPEN**: 28 checks passed and the mutant check
  is open on its row (24 of 30 under a bar of 26). Both runs' figures
  are recorded in `runs/signoff.csv`. The rehearsal passed its six
  checks. Every project check passed, and the run ended with "every
  check passed": floorplan 50 of 50, scan shift through four chains of
  1,103 flops and four of 1,102, four-state reset 11 of 11, no
  TopMetal2, spares 620 of 620 (and every planted spare fault found),
  clock report, gated flops 98.2% (8,753 of 8,916), hand-off views 21 +
  3, the abstract against release 4.0's (5 of 5) and the power
  workloads at 160 MHz (12 of 12, **idle 1.291 mW** against 1.341 mW)
  and at 137 MHz (9 of 9)
  (`runs/excerpts/signoff_run71.txt`, `runs/release_4_3.rst`).
- **Runs 72 and 73**, `signoff run --release` on the same layout with
  each grade's configuration: at 160 MHz **SIGNOFF FAIL**, 26 checks
  passed with the record check against run 71 (17 of 17), and the
  bench, gate-level runs, coverage and mutants failed, since a release
  allows no open item (23 minutes); at 137 MHz **SIGNOFF FAIL** on the
  mutant check alone (24 of 30), 29 checks passed with the record check
  (17 of 17, 25 minutes). Both left out the kit's extra DRC rules, which
  a release of over 10,000 cells does not run (they passed in run 71),
  and did not check density (`runs/excerpts/signoff_release_4_3.txt`).

Release 4.3 is therefore **not signed off**, on the open items of
release 4.1: the mutant check at 137 MHz (24 of 30 under a bar of 26, the
same survivors, with signoff 1.6d, whose proofs run for about a minute
each) and, at 160 MHz, the testbench's ring run: its case
`idle_commands` was generated with the ring crossing windows of `clk`
at 7.3 ns and fails at 6.25 ns, so the bench and gate-level runs of
that run fail and the coverage and mutant checks cannot run behind it
(review R10-1). The cases, the model and the testbench are locked, and
the same runs pass at 137 MHz.

The hand-off views (`make handoff`) come from the release 4.3 layout,
with the functional constraints of both grades (`sdc/func_160_final.sdc`,
`sdc/func_137_final.sdc`). `make handoff-compare` against release 4.0's
abstract (`handoff/sprt_verifier.release.lef`, from run 45's layout)
passes 5 of 5: the outline, the 272 pins by name and every pin's
direction, use, layer and shapes (so its position) equal release 4.0's,
as do the obstructions. The chip keeps the block's place and pins and takes every
other view again (integration notes, sections 18 to 20).

![Spare clusters (green) and revision cells (yellow) of release 4.3](doc/spares_image.png)

### Metal-only ECO rehearsal

`make signoff` rehearses the metal-only ECO on its own routed layout,
which the stage reads and leaves as it is (`signoff-rehearsal`). The
metal change list of revision 0x02 (`eco/revision_0x02.txt`) still
serves this layout: bit 1's load and the spare cells stand where they
stood in release 4.2, and `spare_c06_r06_inv0` stays the spare inverter
nearest to the load (127.4 um). In run 71 the list moved bit 0 of the
revision from its tie to the other-level tie beside it and took bit 1
through that inverter. The stage rerouted the 5 touched nets in 3 s
with every cell as at the start, and `signoff run
signoff/sprt_verifier_160_metal.toml --only
frozen,routing,antenna,drc,lvs,equiv` gave all six PASS: frozen 8 of 8
(`cells_added` 0, `nets_rerouted` 6; placement, base layers, pins, pin
order, outline, clock tree, TopVia1 and TopMetal1 unchanged), routing,
antenna, the kit's DRC deck (862 rules, 0 violations), LVS, and the
equivalence with the RTL copy whose revision is 0x02, synthesized at
6.25 ns. The spare check, run by hand on the rehearsed layout in run
71's checkout with the expected revision 0x02, reads 0x02 (621 of 621,
`make check-spares REVISION_EXPECTED=0x02 SPARES_DEF=...`).

Releases 1.0 to 4.2 are rebuilt from their own commits, in a clean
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
| 4.1 | `a6da4ec` | `make signoff` (run 62: SIGNOFF FAIL at 160 MHz behind the listed ring run, OPEN at 137 MHz on the mutant row), the 160 MHz layout through sign-off at both grades | `build/flow` |
| 4.2 | `c168dad` | `make signoff` (run 66: SIGNOFF OPEN at both grades on the listed rows; the project's power check fails on idle at 160 MHz, 1.350 mW) | `build/flow` |

Their last sign-off is run 20 (release 1.0, 1.1 and 1.2 **SIGNOFF
PASS**) and run 21 (release 1.2, `--release`, **SIGNOFF PASS**).

## Targets and results

Figures come from run 71 on the release 4.3 layout (commit `41bc854`),
from the sign-off's reports at each grade and from the project's
checks in the same run, with release 4.2's (run 66) beside them. Hold
and delay cells come from `make hold-cells` on the same layout. Power
figures are typical-corner estimates from testbench activity without
cell delays; the power targets hold release 4.0's energy per cycle at
160 MHz.

| Target | Requirement | Release 4.3, 160 MHz | Release 4.3, 137 MHz | Release 4.2, 160 MHz |
|---|---|---|---|---|
| Compute clock, setup at slow, 5% OCV, 0.22 ns uncertainty | 6.25 ns (160 MHz), 7.30 ns (137 MHz) | +0.139 ns (WNS 0, TNS 0 in every mode and corner); typ +1.395, fast +1.935 ns | +0.815 ns; typ +1.920, fast +2.460 ns | +0.188 ns; typ +1.373, fast +1.918 ns |
| Hold, every corner and mode, 50 ps uncertainty | >= 0 | func +0.148 / +0.082 / +0.031 ns (slow, typ, fast) | the same | +0.156 / +0.092 / +0.035 ns |
| Scan shift at 25 MHz | >= 0 | setup +16.434 / +19.462 / +21.133 ns, hold +0.127 / +0.072 / +0.031 ns | the same | setup +16.057 / +19.246 / +21.004, hold +0.156 / +0.092 / +0.035 ns |
| Port budgets (shares of the period) and skew at port registers | as specified | pass at 2.483 / 2.826 / 3.125 ns, port skew 0.817 ns | pass at 2.90 / 3.30 / 3.65 ns, 0.817 ns | pass, 0.830 ns |
| Clock slew at register pins, typical | <= 150 ps | 100.3 ps | 100.3 ps | 104.1 ps |
| Verdict latency | <= 26 cycles | 18 cycles (112.5 ns) | 18 cycles (131.4 ns) | 18 cycles |
| Throughput | 1,023 cycles per lane-epoch | 1,023: 938,416 candidate-epochs per second | 1,023: 803,519 per second | 1,023 |
| Cells after synthesis (release 4.0 target) | <= 40,000 | 39,826 (one netlist for both grades) | 39,826 | 39,826 |
| Utilization | 52% after placement | 51.8% after placement, 53.3% after routing | the same | 51.8%, 53.2% |
| Outline | 1.5:1, die area <= 2,595,200 um2 (160 MHz), <= 3,230,000 um2 | 1,972.80 x 1,315.44 um (2,595,100 um2), every pin at release 4.0's position | the same | the same |
| Static IR drop | <= 3% per rail | 0.031% | 0.027% | 0.031% |
| Idle power (160 MHz: release 4.0's energy per cycle) | <= 1.341 mW at 160 MHz | **1.291 mW** | 1.117 mW | 1.350 mW (missed) |
| Two lanes busy | <= 9.006 mW at 160 MHz | 8.750 mW | 7.503 mW | 8.782 mW |
| Full load | <= 23.588 mW at 160 MHz | 23.199 mW | 19.874 mW | 23.147 mW |
| Idle power / full load | <= 15% at each clock | 5.6% | 5.6% | 5.8% |
| Two lanes busy / full load | <= 40% at each clock | 37.7% | 37.7% | 37.9% |
| Flops behind clock gates | >= 85% | 98.2% (8,753 of 8,916) | the same | 98.2% |
| Hold cells and delay cells (release 4.0 target) | <= 1,210 | 1,052 (475 hold cells, 577 delay cells; 260 are both) | the same | 1,096 |
| Spare cells | 1% to 3%, every cell within 150 um of a cluster | 1,344 (2.65%), farthest cell 108.5 um | the same | 1,344 (2.66%), 108.5 um |
| DRC (kit deck, main and extra rules), LVS, antenna | clean | clean | clean | clean |
| Coverage, lines and branches | >= 90% | cannot run behind the ring run's miss (open) | 99.9%, 99.1% | open at 160; 99.9%, 99.1% at 137 |
| Mutants, all and control | 26 of 30, 14 of 20 | cannot run behind the ring run's miss (open) | **24 of 30** (open), 16 of 20 | open; 24 of 30 at 137 |
| Testbench and gate-level runs | every run passes | 11 of 12 runs; `ring` fails on `idle_commands` (open) | 12 of 12 | 11 of 12 |
| Crossing holds after a compute reset (`make bench-crossings`) | no data register changes while the other side can take it | PASS at 6.25 ns | PASS at 7.30 ns | PASS at both |

Cells by unit after synthesis are given below against release 4.1
(release 4.3's netlist after synthesis is release 4.2's, run 71);
`make unit-kinds` divides each by kind.

| Unit | Release 4.3 | Release 4.1 |
|---|---|---|
| Lanes | 17,868 (6 x 2,978) | 17,868 (6 x 2,978) |
| Statistics unit | 9,481 | 9,556 |
| Dwell scheduler | 9,088 | 9,117 |
| Other units | 3,389 (ring slave 1,892) | 3,381 |
| Total | 39,826 | 39,922 |

The block stays 7,826 cells over the requirements' 32,000 for the
reasons of release 4.0 (specification, section 12), and flops are
8,820, five more than release 4.1 (the settle counter).

The equivalence of the final netlist with the RTL (the `rtl` check of
both sign-offs, with `scan_en` at 0) is not a full proof: 101 of 27,734
compare points, the registers of the statistics unit's multiplier
halves, rest on 20,000 random cycles (64 runs, no difference), as in
releases 4.0 to 4.2 (100 of 27,719 in 4.0 and 4.1). The synthesized netlist's
check (`equiv`) and the equivalence of the placed netlist in CI are
proofs.

CI took 10.0 minutes (602 s, 5 steps passed) in a fresh clone of
`5222a0b` with an empty HOME, alone on the machine (release 4.2: 1,242
s, with the same checks one after another): the function step 598 s,
and beside it the model check 480 s and the layout steps 401 s in turn.
Later commits change documents and records only.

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
- The mutant check at 137 MHz: 24 of 30 in runs 66 and 71 under the
  bar of 26, with signoff 1.6d, whose proofs run for about a minute
  each, and in a run of the check alone on release 4.1's RTL with the
  same version; its survivors are those traced in
  `runs/mutants_4_0.rst`.
- The trunk is flattened only where its leaf drivers share one
  polarity and number at most eight; otherwise the tree builder's
  levels stay, and the flow reports it. In run 71 it removed three
  cells above six leaf drivers.
- The two-lane power ratio is 37.7%, 2.3 points inside its limit.
- The hold repairs after the clock tree leave the `smp_*`, `cand_*`
  and `vrd_ready` inputs to the repairs on the global routes, which
  work on estimates of the global routes; the worst functional hold
  path at the slow and typical corners is now such an input
  (`cand_data[20]`, +0.148 ns), and the sign-off's figures after
  detailed routing are the ones that hold.
- CI's model check and layout steps run beside its function step, so
  a failure in them is reported only when the function step has
  ended.
- The hold check of the crossings (`make bench-crossings`,
  `tb/crossing_holds.sv`) runs in local builds and CI only, since the
  sign-off's bench may not reach inside the design, and it judges a
  simulation without delays: it shows a data register changing in its
  window, not the metastability that would follow. Its compute resets
  last 4 to 8 cycles.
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
  meets (row 31; the model does not follow it, and only
  `make bench-crossings` plays it, at the ports, with its outcome
  checked as done or refused and the word old or new), and a status
  read soon after a ring reset inside a case (row 33, R6-10).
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
| `make ci` (or `bash .ci/run`, which runs the model check and the layout steps beside the function step) | The test command: model self test, case regeneration at six lanes compared file by file with the committed cases, and the grade's design description; the lock, design, bench, coverage and mutant checks at 137 MHz and the bench at 160 MHz, `make bench` and `make bench-lanes` at 137 MHz with the lane-gate, unit-gate and gate-window faults, the crossing bench at both grades and its planted fault at 137 MHz, the 160 MHz flow through placement with its checks and the spare check, equivalence of the placed netlist, early sign-off at 160 MHz; the 8-lane cases of `make bench-lanes` are built in the function step |
| `make bench` | Every testbench run, with Verilator, and the gate window check, at the grade's period (`BENCH_GRADE=137`, or `BENCH_PERIOD=6.24`) |
| `make bench-crossings`, `make check-crossing-holds-bad` | The crossing bench (compute resets against the status snapshot and the memory access crossing at many ring phases) with the hold check of the crossings' data registers, at the grade's period, and the same on a copy of the RTL without the settle time, which must report both crossings |
| `make bench-lanes` | The runs `idle`, `two_lanes`, `epochs` and `reinit` on a copy of the RTL at `LANES` = 8, with their cases built at eight lanes |
| `make cases` | Rebuilds every test case for the top level's lane count (`CASES=NAME` for one) |
| `make unit-kinds`, `make unit-kinds-bad` | Cells and area of each unit by kind from the synthesized netlist (specification section 12.1), and the same on a copy with a cell type that no Liberty file holds, which must fail |
| `make outline` | The outline, spare grid and pin mode derived from the synthesized netlist at 52% (specification section 13.1) |
| `make place`, `make layout-finish gds` | The layout, to placement or to GDS, at `GRADE` (160 unless given) |
| `make path-classes` | The worst setup path of each path class (`PATH_CLASSES_STAGE=place`, `cts`, `grt` or `final`) |
| `make grade-designs` | The design description of the 160 MHz grade, from `design.json` |
| `make signoff` | The layout from a clean checkout, its sign-off at both grades (`build/signoff/full_160`, `full_137`), the metal-only ECO rehearsal and every project check, the power check at both clocks among them |
| `make check-spares`, `make check-spares-bad` | The spare grid, clusters, ties, reach, share and revision cells of the final layout, and the same on a copy with planted faults |
| `make hold-cells` | Hold and delay cells of the final layout sorted by path class (a chain that serves logic alone is sorted by the first register of its fan-out) |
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

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan and spare cells, clocking and clock gating, sizes by unit and kind, the outline rule and releases 1.1 to 4.3 (section 20: the 160 MHz grade, section 21: the crossing settle time, section 22: the input ports' hold repair)
- [doc/interface.rst](doc/interface.rst): ports, words, ring frames, registers, and the outcome of every request: modelled cases, races and the one obligation
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, with the host's view of release 1.2 (section 13), release 2.0's power and views (section 14), release 2.1's spares and revision (section 15), release 3.0's outline and pins (section 16), release 4.0's lane count, outline and pins (section 17), release 4.1's grades (section 18), release 4.2's crossing settle time (section 19) and release 4.3's layout (section 20)
- [runs/README.rst](runs/README.rst): the table of layout runs and a record of each
- [tests/cases/README.rst](tests/cases/README.rst), [tb/README.rst](tb/README.rst): test cases and testbench
