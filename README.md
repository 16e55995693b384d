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

![Routed layout of release 1.2](doc/layout_image.png)

## Status

The main tree holds release 1.2: releases 1.1's and 1.2's RTL, model,
bench and case changes are folded in, and the cases are generated
again by the model (`signoff lock` compares the bench and every case
with the locked copies). Release 2.0, a respin of release 1.2 for
idle and two-lane power with the same function, interface, outline
and pins, is in progress; the figures below are still those of the
release 1.2 layout.

Releases 1.0 to 1.2 were signed off and are rebuilt from their own
commits, in a clean checkout of each:

| Release | Commit | Rebuild | Layout |
|---|---|---|---|
| 1.0 | `cfa400a` | `make signoff` | `build/flow` |
| 1.1 | `fca1bef` | `make signoff` (the ECO on release 1.0's database) | `build/eco/flow` |
| 1.2 | `f861381` | `make signoff` (release 1.1's ECO, then release 1.2's on it) | `build/eco2/flow` |

Their last sign-off is run 20, `make signoff` from a clean checkout of
`f861381` (141 minutes): release 1.0 **SIGNOFF PASS** (29 checks),
release 1.1 **SIGNOFF PASS** (30 checks), release 1.2 **SIGNOFF PASS**
(30 checks), and every project check on the release 1.2 layout; run
21 is the release sign-off of release 1.2 (`--release`, **SIGNOFF
PASS**, 31 checks; it left out the kit's extra DRC rules above 10,000
cells and density). Their patches, ECO configurations and make rules
have left the tree; the ECO stage (`make eco`, `flow/eco.tcl`, the
removed-cell table and the abstract comparison) stays for the next
change on a routed database. Release 1.2's LEF abstract, as handed
over, is committed in `handoff/` so that `make handoff-compare` holds
a new layout to its outline and pins.

`tb/pending` is empty.

## Targets and results

Figures come from run 20 on the release 1.2 layout (commit
`f861381`), from the sign-off's report and from the project's checks
in the same run; power figures are typical-corner estimates from
testbench activity without cell delays.

| Target | Requirement | Result |
|---|---|---|
| Compute clock, setup at slow, 5% OCV, 0.22 ns uncertainty | 7.30 ns | +0.269 ns (WNS 0, TNS 0 in every mode and corner); typ +1.852, fast +2.410 ns; release 1.1 +0.272 ns |
| Hold, every corner and mode, 50 ps uncertainty | >= 0 | +0.069 ns (shift, fast); func slow +0.265, typ +0.150, fast +0.073 ns |
| Scan shift at 25 MHz | >= 0 | setup +15.754 / +18.657 / +19.073 ns (slow, typ, fast), hold +0.254 / +0.144 / +0.069 ns |
| Port budgets and skew at port registers | as specified | pass (sdc and clocks checks) |
| Clock slew at register pins, typical | <= 150 ps | 105.5 ps |
| Verdict latency | <= 26 cycles | 20 cycles |
| Throughput | 1,023 cycles per lane-epoch | 1,023 |
| Utilization after placement | 52% | 52.0% (release 1.0's placement; 55.5% after routing and both ECOs) |
| Outline | 1.5:1, die area <= 3,230,000 um2 | 2,200.32 x 1,466.64 um, 3,227,077 um2 (unchanged) |
| Static IR drop | <= 3% per rail | 0.030% (0.357 mV) |
| Idle power / full load | <= 15% | 12.1% (4.09 of 33.99 mW) |
| Two lanes busy / full load | <= 40% | 35.0% (11.89 of 33.99 mW) |
| Flops behind clock gates | >= 85% | 97.5% (11,656 of 11,959) |
| DRC (kit deck, main and extra rules), LVS, antenna | clean | clean |
| Coverage, lines and branches | >= 90% | 99.9%, 99.0% (patched RTL of release 1.2) |
| Mutants, all and control | 26 of 30, 14 of 20 | 26 of 30 (one more proved equivalent), 17 of 20 |
| ECO size (own goals) | added <= 60, removed <= 40, moved 0, resized 0, rerouted nets <= 200 | 31 added, 2 removed, 0 moved, 0 resized, 95 nets rerouted |

The two equivalence checks stand apart. The ECO netlist is **proved**
equal to the synthesized netlist of the patched RTL (every output and
all 11,959 registers' next states, clocks and resets). Against the
patched RTL, 99 of 37,146 compare points rest on 20,000 random cycles
rather than a proof: the registers behind the statistics unit's
multipliers, which neither ECO touched.

The block has 56,880 cells after synthesis of the patched RTL (56,790
in release 1.0) and 74,794 standard cells in the release 1.2 layout
(74,622 in release 1.0). The plan's size of about 32,000 cells was
corrected at first synthesis (specification, section 12): the
scheduler holds the 512 slots three times in flops and the statistics
unit two epochs of per-lane registers. `LANES` = 8 is kept because a
trial at 6 lanes missed the two-lane power target. This is a corrected
estimate, not a met target.

The bench has 12 runs over 68 case folders (about 1.13 million stream
cycles); the sign-off measured 29.5 s of simulation for all of them in
run 20. CI took 16.6 minutes (7 steps passed) in a fresh clone of `886da11`
with an empty HOME, after release 1.2's bench, coverage and mutants
were given eight threads (17.6 and 21.0 minutes on four threads on
`f861381` and `777f3e3`).

## Open items and known limits

- Mutant survivors (the bars are met; CI and run 20, patched RTL of
  release 1.2): a second SHIFT limit behind the first, two lost resets
  on pipeline flops (`group_marker`, `prefetch_done`), the marker-cycle
  limit after a compute reset, a lane's result flag stuck at 1, the
  sample port's clock enable stuck at 1, and `!cut_pass` stuck at 1 in
  lane 3's choice. Each was judged to change no port behaviour. The
  release 1.1 survivor `!selecting` in the quiet condition is not
  among the mutants drawn for release 1.2.
- Not reached by any case: a wrap of the 16-bit stream epoch count
  (interface row 29, the one obligation; review R5-1), compute resets
  shorter than 8 cycles (R6-2), an indirect write that a compute reset
  meets (row 31; the model does not follow it), and a status read soon
  after a ring reset inside a case (row 33, R6-10). A write that a
  compute reset meets can be done and still read REFUSED, which row 31
  lists as an outcome.
- The model's crossing windows are wider than the testbench's clocks
  produce (the late synchronizer edge never occurs in simulation), so
  some listed outcomes are never taken in the bench.
- The bench holds offers in order, so of several slots freed in
  consecutive cycles only the first can meet an offer presented in its
  own free cycle. Two slots are never freed in one cycle (one release
  a cycle, specification 6.1.5).
- The flow has run at `LANES` = 8 only (review finding DR-15).
- Power leaves out glitches, and the SRAM power rests on the models'
  internal-power tables.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | The test command: model self test and case regeneration, the lock, design, bench, coverage and mutant checks with the lane-gate fault, flow through placement with its checks, equivalence of the placed netlist, early sign-off |
| `make bench` | Every testbench run, with Verilator |
| `make place`, `make layout-finish gds` | The layout, to placement or to GDS |
| `make signoff` | The layout from a clean checkout, its sign-off and every project check |
| `make handoff`, `make handoff-compare` | The integrator's views in `build/handoff/`, and their abstract against the one handed over before |
| `make eco ECO_PATCHES=... ECO_ENDPOINTS=...` | The ECO stage: a patched copy, its synthesis and the cones of the named registers copied into the routed database, to GDS |
| `python3 model/generate.py` | Rebuilds every test case from its description |

The project needs the sign-off command `signoff`, the synthesis,
router, simulator and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, KLayout, `patch` (for the ECO stage) and the IHP SG13G2
kit (`$PDK_ROOT`). `build/` is created by the build.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan, clocking, sizes, the frozen outline and releases 1.1 and 1.2
- [doc/interface.rst](doc/interface.rst): ports, words, ring frames, registers, and the outcome of every request: modelled cases, races and the one obligation
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, with the host's view of release 1.2 (section 13)
- [runs/README.rst](runs/README.rst): the table of layout runs and a record of each
- [tests/cases/README.rst](tests/cases/README.rst), [tb/README.rst](tb/README.rst): test cases and testbench
