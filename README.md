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

![Routed layout of release 2.1](doc/layout_image.png)

## Status

This is release 2.1 of the block. It keeps release 2.0's function,
interface, register values, outline and pin positions, so the chip can
take it in place of release 2.0, and lays the base layers out again so
that the next fix needs the metal masks alone: 1,470 spare cells in 105
clusters on a grid, a revision in `ID[7:0]` built from one tie cell a
bit with a tie of the other level beside it, a scripted metal-only ECO
stage, and hold cells cut from 3,780 to 940 (specification, sections
11.1 and 17). Its build inputs are those of commit `841bf10`; later
commits change only documents, records, the layout picture's script,
the metal-only ECO stage, the placed-design constraint check (which now
counts the spare flops' tied clock pins apart) and CI.

- **Run 37**, `make signoff SIGNOFF_FLAGS=--record` from a clean
  checkout of `841bf10` (58 minutes): **SIGNOFF OPEN**, 28 checks
  passed (the kit's extra DRC rules among them) and the mutant check
  is open on its row in `tb/pending`; frozen, rebuilt, levels, faults
  and record not applicable; figures recorded in `runs/signoff.csv`.
  Every project check passed: floorplan 45 of 45, scan shift through 8
  chains, four-state reset 11 of 11, no TopMetal2, spares 674 of 674
  (and every planted spare fault found), clock report, gated flops
  98.5%, hand-off views 21 + 3, the abstract against release 1.2 (5 of
  5) and the power workloads 12 of 12 with the release 2.1 targets
  (`runs/excerpts/signoff_run37.txt`, `runs/release_2_1.rst`).
- **Run 38**, `signoff run --release` on the same layout (26
  minutes): **SIGNOFF FAIL** on the mutant check alone (a release
  allows no open item), 29 checks passed with the record check against
  run 37 (17 of 17); it left out the kit's extra DRC rules, which it
  does not run above 10,000 cells (they passed in run 37), and did not
  check density (`runs/excerpts/signoff_release_2_1.txt`).

Release 2.1 is therefore **not signed off**. The one open item is the
mutant check, unchanged from release 2.0: the revision cells left its
draw as it was, of which it catches 23 of 30 under a bar of 26 (control
16 of 20 passes). Each of the seven survivors was run through every
bench run with the outputs traced bit for bit against the clean RTL,
and none changes an output (`runs/mutants_2_0.rst`). The check replaces
such mutants only when its equivalence proof ends, and its proofs on
this design still stop at their limit undecided (tried again for
release 2.1), so the row in `tb/pending` is marked as a fault of the
check's reach (`tool:`). A new bench check of the first-level gate
windows (`tb/gate_windows.sv`, run by `make bench`) catches survivor 22
and control survivor 90, both gate enables stuck at 1, but the
sign-off's bench may not reach inside the design and its mutant runs
simulate a flat netlist, so it cannot count there.

The hand-off views (`make handoff`) come from the release 2.1 layout.
Its LEF abstract has release 1.2's outline, pins and obstructions
(`make handoff-compare` against `handoff/sprt_verifier.release.lef`, 5
of 5); the antenna figures of 270 pins differ. The chip must take
every view again (GDS, LEF, netlist, SPEF, timing views and the final
constraints); the constraints, pin positions and chain lengths are
unchanged, and the scan order now follows the clock groups, so test
patterns must be generated again (integration notes, sections 14 and
15). `handoff/spare_clusters.tsv` lists the spare clusters.

![Spare clusters (green) and revision cells (yellow) of release 2.1](doc/spares_image.png)

### Metal-only ECO rehearsal

`make eco-metal` took a copy of run 37's routed database and the change
list `eco/revision_0x02.txt`: bit 0 of the revision moves from its tie
to the other-level tie beside it, and bit 1 goes through the spare
inverter of cluster c08_r06, the nearest to its load, whose input the
stage breaks from its tie. The stage rerouted the five touched nets in
3 s, with every cell, master, place and orientation as at the start,
and `signoff run signoff/sprt_verifier_metal.toml --only
frozen,routing,antenna,drc,lvs,equiv` passed all six: frozen 8 of 8
(placement, base layers, pins, pin order, outline, clock tree,
TopVia1 and TopMetal1 unchanged), routing, antenna, the kit's DRC deck
(0 violations), LVS, and the equivalence of the rehearsed netlist with
the RTL copy whose revision is 0x02 (and, run on its own, the `rtl`
check against that RTL copy). The frozen figure `cells_added`
reads 1 although no cell was added; the tie that took bit 0, the only
cell of the change with no connected pin in the start netlist, is
taken to be the one counted (`runs/metal_eco_rehearsal.rst`).
The spare check reads 0x02 on the rehearsed layout.

Releases 1.0 to 1.2 were signed off and are rebuilt from their own
commits, in a clean checkout of each:

| Release | Commit | Rebuild | Layout |
|---|---|---|---|
| 1.0 | `cfa400a` | `make signoff` | `build/flow` |
| 1.1 | `fca1bef` | `make signoff` (the ECO on release 1.0's database) | `build/eco/flow` |
| 1.2 | `f861381` | `make signoff` (release 1.1's ECO, then release 1.2's on it) | `build/eco2/flow` |
| 2.0 | `1e65344` | `make signoff` (run 29, SIGNOFF OPEN on the mutant row) | `build/flow` |

Their last sign-off is run 20 (release 1.0, 1.1 and 1.2 **SIGNOFF
PASS**) and run 21 (release 1.2, `--release`, **SIGNOFF PASS**).

## Targets and results

Figures come from run 37 on the release 2.1 layout (commit `841bf10`),
from the sign-off's report and from the project's checks in the same
run, with release 2.0's (run 29) beside them. Power figures are
typical-corner estimates from testbench activity without cell delays.

| Target | Requirement | Release 2.1 | Release 2.0 |
|---|---|---|---|
| Compute clock, setup at slow, 5% OCV, 0.22 ns uncertainty | 7.30 ns | +0.830 ns (WNS 0, TNS 0 in every mode and corner); typ +1.861, fast +2.432 ns | +0.743 ns; typ +1.940, fast +2.474 ns |
| Hold, every corner and mode, 50 ps uncertainty | >= 0 | func +0.141 / +0.079 / +0.030 ns (slow, typ, fast) | +0.148 / +0.084 / +0.052 ns |
| Scan shift at 25 MHz | >= 0 | setup +16.096 / +18.642 / +19.064 ns, hold +0.141 / +0.079 / +0.021 ns | setup +14.307 / +18.271 / +19.022, hold +0.146 / +0.083 / +0.054 ns |
| Port budgets and skew at port registers | as specified | pass (sdc and clocks checks), port skew 0.776 ns | pass |
| Clock slew at register pins, typical | <= 150 ps | 110.4 ps | 111.2 ps |
| Verdict latency | <= 26 cycles | 20 cycles | 20 cycles |
| Throughput | 1,023 cycles per lane-epoch | 1,023 | 1,023 |
| Utilization | 52% after placement | 54.2% after routing (outline of release 1.2) | 54.9% |
| Outline | 1.5:1, die area <= 3,230,000 um2 | 2,200.32 x 1,466.64 um, pins and obstructions of release 1.2 | the same |
| Static IR drop | <= 3% per rail | 0.028% (0.33 mV) | 0.025% |
| Idle power (release 2.1 target) | <= 1.36 mW | 1.307 mW | 1.335 mW |
| Two lanes busy (release 2.1 target) | <= 9.16 mW | 8.679 mW | 8.984 mW |
| Full load (release 2.1 target) | <= 31.15 mW | 29.832 mW | 30.539 mW |
| Idle power / full load | <= 15% | 4.4% | 4.4% |
| Two lanes busy / full load | <= 40% | 29.1% | 29.4% |
| Flops behind clock gates | >= 85% | 98.5% (11,889 of 12,064, spare flops counted as ungated) | 99.4% (11,889 of 11,959) |
| Hold cells and delay cells (release 2.1 target) | <= 3,000 | 1,619 (940 hold cells, 679 delay cells; 343 are both) | 5,803 (3,780 and 2,023) |
| Spare cells (release 2.1 target) | 1% to 3%, every cell within 150 um of a cluster | 1,470 (2.06%), farthest cell 125.9 um | none |
| DRC (kit deck, main and extra rules), LVS, antenna | clean | clean | clean |
| Coverage, lines and branches | >= 90% | 99.9%, 99.1% | 99.9%, 99.1% |
| Mutants, all and control | 26 of 30, 14 of 20 | **23 of 30** (open, `tb/pending`), 16 of 20 | 23 of 30, 16 of 20 |

The hold cells were sorted by the paths they serve
(`runs/hold_recovery_2_1.rst`, `make hold-cells`): in release 2.0,
2,286 served scan neighbours, where chains walked by location crossed
gate subtrees, and nearly all kept 0.14 to 0.29 ns of slack bought by
a 0.15 ns repair margin on every path. Release 2.1 stitches chains by
clock group, repairs register paths to 0.05 ns and ports to 0.15 ns,
and pads only the ends that miss the margin.

The equivalence of the final netlist with the RTL (run 37's `rtl`
check, with `scan_en` at 0) is not a full proof: 101 of 37,151 compare
points, the registers behind the statistics unit's multipliers, rest
on 20,000 random cycles, as in release 2.0. The synthesized netlist's
check (`equiv`) and the equivalence of the placed netlist in CI are
proofs.

The block has 56,890 cells after synthesis and 71,387 standard cells
in the layout (73,134 in release 2.0). The plan's size of about 32,000
cells was corrected at first synthesis (specification, section 12):
the scheduler holds the 512 slots three times in flops and the
statistics unit two epochs of per-lane registers. `LANES` = 8 is kept
because a trial at 6 lanes missed the two-lane power target. This is a
corrected estimate, not a met target.

The bench has 12 runs over 75 case folders (about 1.22 million stream
cycles). CI took 17.2 minutes (1,033 s, 5 steps passed) in a fresh clone
of `6997470` with an empty HOME, alone on the machine; on the tree before
the CI change (mutants on 8 threads, the bench and its fault targets one
after another) it had taken 22.7 minutes.

## Open items and known limits

- The mutant check (above): 23 of 30 under the bar of 26, listed in
  `tb/pending`. Two survivors are first-level gate enables stuck at 1;
  they change no output, fail the power check and are caught by the
  bench's gate window check, which the sign-off cannot run.
- The gate enables' completeness rests on the RTL's simulation checks
  and the gate window check over the bench runs, not on a proof.
- The slot pool's snapshot subtree sees the clock about 0.28 ns after
  the active-bit gates that launch into it; its 602 hold cells are the
  largest class left.
- The rehearsal's frozen figure `cells_added` reads 1 where no cell was
  added; the sign-off does not name the cell, which is taken to be the
  other-level tie that took bit 0, open in the start netlist
  (`runs/metal_eco_rehearsal.rst`).
- The rehearsal did not run the bench on the copy with revision 0x02,
  since the locked bench reads `ID[7:0]` as 0x01; its `rtl` check
  against that copy passed, with 101 compare points on random cycles.
- The quiet-block cases hold each compute reset for the bench's 8
  cycles; the 4-cycle minimum is met only by the `resets` run's
  directed part, in traffic (review R7-7). A ring request exactly one
  cycle before a marker in a quiet block is not covered, and the offer
  at cycle 39 after idle is covered only in traffic (`offers_any`).
- The SRAM clocks arrive about 1.4 ns before the gated registers'
  mean, which gives the SRAM read path that time and takes it from
  the address and write data paths (specification, section 9.4).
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
- The flow has run at `LANES` = 8 only (review finding DR-15).
- Power leaves out glitches, and the SRAM power rests on the models'
  internal-power tables.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | The test command: model self test and case regeneration, the lock, design, bench, coverage and mutant checks, `make bench` with the lane-gate, unit-gate and gate-window faults, flow through placement with its checks and the spare check, equivalence of the placed netlist, early sign-off |
| `make bench` | Every testbench run, with Verilator, and the gate window check |
| `make unit-kinds`, `make unit-kinds-bad` | Cells and area of each unit by kind from the synthesized netlist (specification section 12.1), and the same on a copy with a cell type that no Liberty file holds, which must fail |
| `make place`, `make layout-finish gds` | The layout, to placement or to GDS |
| `make signoff` | The layout from a clean checkout, its sign-off and every project check, the power targets among them |
| `make check-spares`, `make check-spares-bad` | The spare grid, clusters, ties, reach, share and revision cells of the final layout, and the same on a copy with planted faults |
| `make hold-cells` | Hold and delay cells of the final layout sorted by path class |
| `make power-breakdown POWER_STAGE=final` | The three power workloads on the routed layout, by unit and by clock level |
| `make handoff`, `make handoff-compare` | The integrator's views in `build/handoff/`, and their abstract against the one handed over before |
| `make eco ECO_PATCHES=... ECO_ENDPOINTS=...` | The ECO stage: a patched copy, its synthesis and the cones of the named registers copied into the routed database, to GDS |
| `make eco-metal-gds signoff-run-eco-metal ECO_METAL_CHANGES=... ECO_METAL_REVISION=...` | The metal-only ECO: a change list of connections on spare and revision cells applied to the routed layout, the touched nets routed again, to GDS, and its sign-off against the RTL with the new revision; `make eco-metal-bad` runs the bad change lists |
| `python3 model/generate.py` | Rebuilds every test case from its description |

The project needs the sign-off command `signoff`, the synthesis,
router, simulator and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, KLayout, `patch` (for the ECO stage) and the IHP SG13G2
kit (`$PDK_ROOT`). `build/` is created by the build.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan and spare cells, clocking and clock gating, sizes, the frozen outline and releases 1.1 to 2.1
- [doc/interface.rst](doc/interface.rst): ports, words, ring frames, registers, and the outcome of every request: modelled cases, races and the one obligation
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, with the host's view of release 1.2 (section 13), release 2.0's power and views (section 14) and release 2.1's spares and revision (section 15)
- [runs/README.rst](runs/README.rst): the table of layout runs and a record of each
- [tests/cases/README.rst](tests/cases/README.rst), [tb/README.rst](tb/README.rst): test cases and testbench
