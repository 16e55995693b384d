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

![Routed layout of release 2.0](doc/layout_image.png)

## Status

This is release 2.0 of the block, a respin of release 1.2 for idle and
two-lane power. Function, interface, registers, outline and pin
positions are release 1.2's, so the chip can take release 2.0 in its
place. Every register of the compute clock outside a small
always-running group (the stream, the candidate link and the ring
crossings) is now behind two levels of clock gates, and the SRAM
clocks stop between accesses (specification, sections 9.4 and 16).
Its build inputs are those of commit `1e65344`; later commits change
only documents and records.

- **Run 29**, `make signoff SIGNOFF_FLAGS=--record` from a clean
  checkout of `1e65344` (54 minutes): **SIGNOFF OPEN**, 28 checks
  passed (the kit's extra DRC rules among them) and the mutant check
  is open on the row in `tb/pending` (below); frozen, rebuilt, levels,
  faults and record not applicable; figures recorded in
  `runs/signoff.csv`. Every project check passed: floorplan 45 of 45,
  scan shift through 8 chains, four-state reset 11 of 11, no
  TopMetal2, clock report, gated flops 99.4%, hand-off views 21 + 3 +
  2, the abstract against release 1.2 (5 of 5) and the power workloads
  12 of 12 with the three targets (`runs/excerpts/signoff_run29.txt`).
- **Run 30**, `signoff run --release` on the same layout: **SIGNOFF
  FAIL** on the mutant check alone (a release allows no open item),
  29 checks passed with the record check against run 29; it
  left out the kit's extra DRC rules, which it does not run above
  10,000 cells (they passed in run 29), and did not check density.
- Run 28, the same from `f22a897`, failed the abstract comparison:
  the pin placer had moved 104 of release 1.2's pins, which the flow
  now takes from release 1.2's abstract (`runs/signoff_2_0.rst`).

Release 2.0 is therefore **not signed off**. The one open item is the
mutant check: the release 2.0 RTL gives it a new draw, of which it
catches 23 of 30 under a bar of 26 (control 16 of 20 passes). Each of
the seven survivors was run through every bench run with the outputs
traced bit for bit against the clean RTL, and none changes an output
(`runs/mutants_2_0.rst`). The check replaces such mutants only when
its equivalence proof ends, and on this design every proof stops at
its limit undecided, so the row in `tb/pending` is marked as a fault of
the check's reach (`tool:`).

The hand-off views (`make handoff`) come from the release 2.0 layout.
Its LEF abstract has the same outline, pins and obstructions as
release 1.2's, which is committed in `handoff/` (`make
handoff-compare`, 5 of 5); the antenna figures of 269 pins differ,
since the wiring behind them changed. The block was laid out again
from synthesis, so the chip must take every view again (GDS, LEF,
netlist, SPEF, timing views and the final constraints); the
constraints themselves, the pin positions and the chain lengths are
unchanged, and the clock arrives about 0.4 ns later at the registers
(integration notes, section 14).

Releases 1.0 to 1.2 were signed off and are rebuilt from their own
commits, in a clean checkout of each:

| Release | Commit | Rebuild | Layout |
|---|---|---|---|
| 1.0 | `cfa400a` | `make signoff` | `build/flow` |
| 1.1 | `fca1bef` | `make signoff` (the ECO on release 1.0's database) | `build/eco/flow` |
| 1.2 | `f861381` | `make signoff` (release 1.1's ECO, then release 1.2's on it) | `build/eco2/flow` |

Their last sign-off is run 20 (release 1.0, 1.1 and 1.2 **SIGNOFF
PASS**) and run 21 (release 1.2, `--release`, **SIGNOFF PASS**). Their
patches, ECO configurations and make rules have left the tree, and the
main tree holds release 1.2's RTL, bench and cases with release 2.0's
changes. The ECO stage (`make eco`, `flow/eco.tcl`, the removed-cell
table and the abstract comparison) stays for the next change on a
routed database.

## Targets and results

Figures come from run 29 on the release 2.0 layout (commit `1e65344`),
from the sign-off's report and from the project's checks in the same
run, with release 1.2's (run 20) beside them. Power figures are
typical-corner estimates from testbench activity without cell delays.

| Target | Requirement | Release 2.0 | Release 1.2 |
|---|---|---|---|
| Compute clock, setup at slow, 5% OCV, 0.22 ns uncertainty | 7.30 ns | +0.743 ns (WNS 0, TNS 0 in every mode and corner); typ +1.940, fast +2.474 ns | +0.269 ns; typ +1.852, fast +2.410 ns |
| Hold, every corner and mode, 50 ps uncertainty | >= 0 | +0.052 ns (func, fast); func slow +0.148, typ +0.084 ns | +0.069 ns (shift, fast) |
| Scan shift at 25 MHz | >= 0 | setup +14.307 / +18.271 / +19.022 ns (slow, typ, fast), hold +0.146 / +0.083 / +0.054 ns | setup +15.754 / +18.657 / +19.073, hold +0.254 / +0.144 / +0.069 ns |
| Port budgets and skew at port registers | as specified | pass (sdc and clocks checks) | pass |
| Clock slew at register pins, typical | <= 150 ps | 111.2 ps | 105.5 ps |
| Verdict latency | <= 26 cycles | 20 cycles | 20 cycles |
| Throughput | 1,023 cycles per lane-epoch | 1,023 | 1,023 |
| Utilization | 52% after placement | 54.9% after routing (outline of release 1.2) | 55.5% after routing |
| Outline | 1.5:1, die area <= 3,230,000 um2 | 2,200.32 x 1,466.64 um, 3,227,077 um2, pins and obstructions of release 1.2 | the same |
| Static IR drop | <= 3% per rail | 0.025% (0.304 mV) | 0.030% (0.357 mV) |
| Idle power (release 2.0 target) | <= 2.40 mW | 1.335 mW | 4.095 mW |
| Two lanes busy (release 2.0 target) | <= 10.50 mW | 8.984 mW | 11.886 mW |
| Full load (release 2.0 target) | <= 33.99 mW | 30.539 mW | 33.986 mW |
| Idle power / full load | <= 15% | 4.4% | 12.1% |
| Two lanes busy / full load | <= 40% | 29.4% | 35.0% |
| Flops behind clock gates | >= 85% | 99.4% (11,889 of 11,959) | 97.5% (11,656) |
| DRC (kit deck, main and extra rules), LVS, antenna | clean | clean | clean |
| Coverage, lines and branches | >= 90% | 99.9%, 99.1% | 99.9%, 99.0% |
| Mutants, all and control | 26 of 30, 14 of 20 | **23 of 30** (open, `tb/pending`), 16 of 20 | 26 of 30, 17 of 20 |
| Hold buffers and delay cells | (no limit) | 3,780 and 2,023 | 4,314 and 1,202 (run 22, release 1.2's RTL laid out again) |

The equivalence of the final netlist with the RTL (run 29's `rtl`
check, with `scan_en` at 0) is not a full proof: 100 of 37,151 compare
points, the registers behind the statistics unit's multipliers, rest
on 20,000 random cycles, as in release 1.2. The synthesized netlist's
check (`equiv`) and the equivalence of the placed netlist in CI are
proofs.

The block has 57,063 cells after synthesis (56,880 in release 1.2) and
73,134 standard cells in the layout (74,794). The plan's size of about
32,000 cells was corrected at first synthesis (specification, section
12): the scheduler holds the 512 slots three times in flops and the
statistics unit two epochs of per-lane registers. `LANES` = 8 is kept
because a trial at 6 lanes missed the two-lane power target. This is a
corrected estimate, not a met target.

The bench has 12 runs over 75 case folders (about 1.22 million stream
cycles; seven cases for the quiet block are new in release 2.0). CI
took 17.1 minutes (5 steps passed) in a fresh clone of `0200bca` with
an empty HOME, alone on the machine, and 16.9 and 20.1 minutes on
`1e65344` and `f22a897` beside runs 29 and 28.

## Open items and known limits

- The mutant check (above): 23 of 30 under the bar of 26, listed in
  `tb/pending`. Two survivors are first-level gate enables stuck at 1
  (the scheduler's, and in the control draw the statistics unit's
  prefetch term): they change no output, and the power check fails
  on each (idle 2.79 and 3.24 mW).
- The gate enables' completeness rests on the RTL's simulation checks
  over the bench runs, not on a proof: a register behind a closed
  first-level gate whose next state differs, or an inner gate enabled
  under a closed one, stops the run.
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
| `make ci` (or `bash .ci/run`) | The test command: model self test and case regeneration, the lock, design, bench, coverage and mutant checks with the lane-gate and unit-gate faults, flow through placement with its checks, equivalence of the placed netlist, early sign-off |
| `make bench` | Every testbench run, with Verilator |
| `make place`, `make layout-finish gds` | The layout, to placement or to GDS |
| `make signoff` | The layout from a clean checkout, its sign-off and every project check, the power targets among them |
| `make power-breakdown POWER_STAGE=final` | The three power workloads on the routed layout, by unit and by clock level |
| `make handoff`, `make handoff-compare` | The integrator's views in `build/handoff/`, and their abstract against the one handed over before |
| `make eco ECO_PATCHES=... ECO_ENDPOINTS=...` | The ECO stage: a patched copy, its synthesis and the cones of the named registers copied into the routed database, to GDS |
| `python3 model/generate.py` | Rebuilds every test case from its description |

The project needs the sign-off command `signoff`, the synthesis,
router, simulator and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, KLayout, `patch` (for the ECO stage) and the IHP SG13G2
kit (`$PDK_ROOT`). `build/` is created by the build.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan, clocking and clock gating, sizes, the frozen outline and releases 1.1 to 2.0
- [doc/interface.rst](doc/interface.rst): ports, words, ring frames, registers, and the outcome of every request: modelled cases, races and the one obligation
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator, with the host's view of release 1.2 (section 13) and release 2.0's power and views (section 14)
- [runs/README.rst](runs/README.rst): the table of layout runs and a record of each
- [tests/cases/README.rst](tests/cases/README.rst), [tb/README.rst](tb/README.rst): test cases and testbench
