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

![Routed layout of release 1.1](doc/layout_image.png)

## Status

This is release 1.1 of the block. Its design, ECO, scripts and
sign-off configurations are those of commit `fca1bef`, with the
sign-off record of `8411a25`; later commits change only documents. It
is release 1.0 (commit `cfa400a`, layout of `c106bb6`) with a
functional ECO on its routed database that corrects what happens when an epoch marker cuts
an epoch between cycle 40 and cycle 800 (specification, sections 6.6
and 14; [eco/README.rst](eco/README.rst)). The RTL, tests and layout
scripts of release 1.0 are unchanged in the repository, so `make`
still builds release 1.0's routed database, and `make eco` applies
the patch in `eco/` to a copy and changes that database.

- **Run 16**, `make signoff` from a clean checkout of `bec76f2`: release
  1.0's configuration ended **SIGNOFF PASS** (29 checks; frozen,
  rebuilt, levels, faults not applicable; its figures equal run 13's),
  and the ECO's configuration ended **SIGNOFF PASS** (30 checks, the
  frozen check against release 1.0's database among them). Of the
  project's checks on the ECO layout only the floorplan check failed,
  on scan balance: both new registers had joined one chain (1,496
  flops against 1,494). That was fixed in `fca1bef`.
- **Run 17**, clean checkout of `fca1bef`: both layouts rebuilt, then
  `signoff run signoff/sprt_verifier_eco.toml --release` on the ECO
  layout: **SIGNOFF PASS** (31 checks, the record check among them;
  rebuilt, levels, faults not applicable). It left out the kit's extra
  DRC rules, which it does not run above 10,000 cells (they passed on
  run 16's ECO layout), and the density rules. Then
  every project check on the ECO layout passed: floorplan, scan shift,
  four-state reset, TopMetal2, clock report, gated flops, hand-off
  views and their comparison with release 1.0, and the power workloads.

- **Run 18**, `make signoff` from a clean checkout of `8411a25` (the
  build inputs of `fca1bef` and the recorded figures): release 1.0's
  configuration **SIGNOFF PASS** (30 checks, the record among them),
  the ECO's configuration **SIGNOFF PASS** (31 checks, the record
  among them, the kit's extra DRC rules included), and every project
  check on the ECO layout passed. Its figures equal run 17's.

`signoff/pending` is empty. The block is signed off in release 1.1.

The hand-off views (`make handoff`) come from the ECO layout. The LEF
abstract has the same outline, pins, obstructions and antenna figures
as release 1.0's (`make handoff-compare`). The chip must take the GDS,
netlist, SPEF and Liberty views again; the constraints are unchanged.

## Targets and results

Figures come from run 17 on the ECO layout (commit `fca1bef`), from
the release sign-off's report and from the project's checks in the
same run; power figures are typical-corner estimates from testbench
activity without cell delays.

| Target | Requirement | Result |
|---|---|---|
| Compute clock, setup at slow, 5% OCV, 0.22 ns uncertainty | 7.30 ns | +0.272 ns (WNS 0, TNS 0 in every mode and corner); release 1.0 +0.386 ns |
| Hold, every corner and mode, 50 ps uncertainty | >= 0 | +0.069 ns (shift, fast); func fast +0.073 ns |
| Scan shift at 25 MHz | >= 0 | setup +15.76 ns at slow, hold +0.069 ns at fast |
| Port budgets and skew at port registers | as specified | pass (sdc and clocks checks) |
| Clock slew at register pins, typical | <= 150 ps | 105.5 ps |
| Verdict latency | <= 26 cycles | 20 cycles |
| Throughput | 1,023 cycles per lane-epoch | 1,023 |
| Utilization after placement | 52% | 52.0% (release 1.0's placement; 55.5% after routing and the ECO) |
| Outline | 1.5:1, die area <= 3,230,000 um2 | 2,200.32 x 1,466.64 um, 3,227,077 um2 (unchanged) |
| Static IR drop | <= 3% per rail | 0.030% (VDD 0.0297%, VSS 0.0298%) |
| Idle power / full load | <= 15% | 12.1% (4.09 of 33.96 mW; release 1.0 12.0%) |
| Two lanes busy / full load | <= 40% | 35.0% (11.88 of 33.96 mW; release 1.0 34.9%) |
| Flops behind clock gates | >= 85% | 97.5% (11,656 of 11,959) |
| DRC (kit deck, main rules), LVS, antenna | clean | clean |
| Coverage, lines and branches | >= 90% | 99.7%, 98.7% (patched RTL) |
| Mutants, all and control | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 (patched RTL) |
| ECO size (own goals) | added <= 600, removed <= 450, moved 0, resized 0, rerouted nets <= 1,500 | 541 added, 398 removed, 0 moved, 0 resized, 1,282 nets rerouted |

The two equivalence checks stand apart. The ECO netlist is **proved**
equal to the synthesized netlist of the patched RTL (every output and
all 11,959 registers' next states, clocks and resets). Against the
patched RTL, 99 of 37,146 compare points rest on 20,000 random cycles
rather than a proof: the registers behind the statistics unit's
multipliers, which the ECO did not touch.

The block has 56,834 cells after synthesis of the patched RTL (56,790
in release 1.0) and 74,765 standard cells in the ECO layout (74,622
in release 1.0). The plan's size of
about 32,000 cells was corrected at first synthesis (specification,
section 12): the scheduler holds the 512 slots three times in flops and
the statistics unit two epochs of per-lane registers. `LANES` = 8 is
kept because a trial at 6 lanes missed the two-lane power target. This
is a corrected estimate, not a met target.

## Open items and known limits

- Mutant survivors (the bars are met): a second SHIFT limit behind the
  first, two lost resets on pipeline flops, the marker-cycle limit
  after a compute reset, `!selecting` stuck at 1 in the noise-floor
  initialization's quiet condition, a lane's result flag stuck at 1,
  the sample port's clock enable stuck at 1, and, new in release 1.1,
  `!cut_pass` stuck at 1 in lane 3's choice, which writes lane 3's
  chosen slot during a cut first pass while that lane is marked idle.
  Each was judged to change no port behaviour.
- Not reached by any case: a marker in the first cycles after a
  compute reset release, a wrap of the 16-bit stream epoch count, an
  offer into a full slot pool, and an offer inside the window in which
  a cut first pass delays the next snapshot (review findings R5-1,
  R5-9, R5-10, R5-14). The interface
  specification states each as an obligation or a race.
- CI took 22 minutes with coverage and mutants run on both the frozen
  release and the ECO's copy, over the 20-minute aim. With those two
  checks left to the ECO's copy it took 15 minutes in a fresh clone of
  `fca1bef` with an empty HOME (6 steps passed).
- The flow has run at `LANES` = 8 only (review finding DR-15).
- Power leaves out glitches, and the SRAM power rests on the models'
  internal-power tables.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` (or `bash .ci/run`) | The test command: model self test and case regeneration, the release's lock, design and bench with the lane-gate fault, the ECO copy's design, bench, coverage and mutants, flow through placement with its checks, equivalence of the placed netlist, early sign-off |
| `make bench` | Every testbench run on the release RTL, with Verilator |
| `make place`, `make layout-finish gds` | Release 1.0's layout, to placement or to GDS |
| `make eco` | The patched copy, its synthesis and the ECO on release 1.0's routed database, to GDS |
| `make eco-bench-release` | The patched bench and cases on the release RTL (three runs fail: the reason for the ECO) |
| `make signoff` | Both layouts from a clean checkout, both sign-offs and every project check on the ECO layout |
| `make handoff` | The integrator's views of the ECO layout in `build/handoff/` |
| `python3 model/generate.py` | Rebuilds every test case of the release from its description |

The project needs the sign-off command `signoff`, the synthesis,
router, simulator and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, KLayout, `patch` and the IHP SG13G2
kit (`$PDK_ROOT`). `build/` is created by the build.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan, clocking, sizes, the frozen outline and release 1.1
- [doc/interface.rst](doc/interface.rst): ports, words, ring frames, registers, and the host's obligations and races
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator
- [eco/README.rst](eco/README.rst): the functional ECO of release 1.1
- [runs/README.rst](runs/README.rst): the table of layout runs and a record of each
- [tests/cases/README.rst](tests/cases/README.rst), [tb/README.rst](tb/README.rst): test cases and testbench of the release (the patch in `eco/` extends both)
