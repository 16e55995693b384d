.. ------------------------------------------------------------------
.. design_review.rst
.. Review findings and the runs that cover them
.. ------------------------------------------------------------------

==========================================
Sequential Verifier: Design Review Record
==========================================

1. Findings
===========

The plan was reviewed against the requirements before design work
began, in readings that had no part in writing it. Each finding below
was shown with a failing case and the plan was fixed. A second reading
of the plan added findings R2-1 to R2-3, and a reading of the routed
layout's power and outline added R3-1 and R3-2. The last column names the
testbench run, model check or flow run that covers the finding. A row
marked *open* has no such run yet.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - One loader slewing every lane's G1 and G2 needs over 2,000 cycles for eight lanes near 1,000 chips, so lanes start epochs unloaded
     - high
     - Each lane slews its own shadow registers, four chips a cycle
     - Bench ``slots`` (every lane at 1,022 chips) and ``code_phase``
   * - DR-02
     - Reading "top 16 bits" as bits 23:8 leaves 9 significant bits and the noise floor settles near 11% of the real noise power
     - high
     - Operand is the accumulator shifted by SHIFT (0 to 8) and saturated to 16 bits; the noise floor uses Pn
     - Bench ``noise_floor`` (304 services on one entry, floor within 4.1% of the mean noise power, none accepted)
   * - DR-03
     - A verdict has no source for the candidate's identity
     - high
     - 12-bit host tag in the candidate word, carried to the statistics unit and echoed in the verdict
     - Bench ``slots`` (two candidates differing only in code phase, matched by tag)
   * - DR-04
     - Configuration changed mid-epoch mixes old K1 with new K2, and a stream restart leaves contexts built for the old E
     - high
     - Each service uses the configuration in force at its epoch's marker; the epoch begun by a restart is void
     - Bench ``config`` (K1, K2 and SHIFT changed mid-epoch, restarts near cycles 300 and 750)
   * - DR-05
     - The ring-set noise-floor start value never reaches ``nf_ram``
     - high
     - Initialization runs after the first configuration transfer that follows a compute reset and on NF_INIT
     - Bench ``resets`` (compute reset alone with NF_START 0x1400, floors read back)
   * - DR-06
     - ``nf_ram`` in orientation E turns its Metal4 supply bars parallel to the Metal5 stripes
     - high
     - ``nf_ram`` stays in orientation N on the east edge
     - ``make check-floorplan``; sign-off checks macros and grid
   * - DR-07
     - Never serving a candidate in consecutive epochs halves throughput with fewer than 2 x LANES candidates
     - medium
     - Two selection passes, not-in-flight first; discard of a service whose candidate ended; slot freed only when no lane holds it
     - Bench ``slots`` and ``workload``
   * - DR-08
     - Contradictory back-pressure rules finish a held result with the next slot's Y
     - medium
     - One rule: a result not admitted by the deadline is void and its slot stays active
     - Bench ``backpressure`` (``vrd_ready`` low for 5, 40 and 2,000 cycles)
   * - DR-09
     - The throughput figure over a whole run cannot reach 1,023
     - medium
     - Figure taken over whole fully loaded epochs
     - Bench ``workload`` (1,023 cycles per lane-epoch over 14 epochs)
   * - DR-10
     - Closing an epoch at the next marker ties the latency to ``smp_valid`` gaps
     - medium
     - An epoch closes at its 1,023rd group; an early marker voids the cut epoch
     - Bench ``epochs`` (latency at most 20 cycles)
   * - DR-11
     - The statistics unit has no source for the next epoch's slot, noise-floor address and tag
     - medium
     - Loader sends them to next-epoch registers
     - Bench ``workload`` bit-exact compare
   * - DR-12
     - Two lanes on one noise-floor entry with a two-stage update and no forwarding write 950 where the rule gives 996
     - medium
     - Single-cycle update loop with forwarding to every per-lane register of the same entry
     - Bench ``noise_floor`` (two and three lanes on one entry)
   * - DR-13
     - At LANES = 6 the two-lane power target leaves only 10% for shared logic
     - medium
     - Pair registers at the west end with gated bundles; a lane count below 8 only with a two-lane estimate
     - ``make power POWER_STAGE=final``; a LANES = 6 trial placement gave 40.3%, so LANES stays 8
   * - DR-14
     - A reset of one side changes held crossing data
     - medium
     - Crossing data registers without reset; minimum reset lengths and ring quiet time specified
     - Bench ``resets`` (ring reset in each cycle of a transfer and of an indirect access)
   * - DR-15
     - Odd lane counts do not fit the pair structure
     - low
     - The last pair may hold one lane; scripts find lanes by query
     - Model cases built at 6, 7 and 12 lanes; the flow has run at 8 only, *open* for an odd count
   * - DR-16
     - Ring writes to an SRAM word in use have no outcome
     - low
     - Accepted only while halted and idle, else refused
     - Bench ``slots`` (refused during a service, lands after HALT and idle)
   * - DR-17
     - Stage count of the broadcast unclear, latency margin unknown
     - low
     - Stage table fixed; empty queue bypassed
     - Bench latency figure (20 cycles at 8 lanes)
   * - R2-1
     - Noise-floor re-initialization during traffic is undone by lanes already holding an old floor
     - high
     - Initialization and ring memory writes wait until no lane is running or loaded and no result is held; selections stop
     - Bench ``reinit``
   * - R2-2
     - A result admitted just before cycle 40 is overwritten by a prefetch that read the old LLR word
     - high
     - Admission deadline at cycle 32, so every write lands before the prefetch at cycle 40
     - Bench ``backpressure`` (one result admitted in the last cycle before the deadline)
   * - R2-3
     - Scan capture between the ring and compute flops is never timed for hold
     - medium
     - ``scan_en`` left free in the shift constraints, so D paths between the two trees are timed on ``clk``
     - Sign-off timing in mode ``shift`` (hold met at every corner)
   * - R3-1
     - In idle the always-running clock trunk reaches a dozen gates and 15 ungated registers in every lane across the lane band, and idle power is 15.2% of full load on the routed layout
     - high
     - One lane gate at each lane's clock entry, enabled whenever a register of the lane can change, ahead of the lane's own gates; the trunk ends at the eight lane gates
     - Lane gate check in every bench run, seen failing once on a lane gate without the context loads (``make check-lane-gate-bad``); power workloads on the routed layout (``make power POWER_STAGE=final``)
   * - R3-2
     - The die that the integrator receives is 2,185.92 x 1,466.64 um, 1.490 times as wide as tall, where only the core is 1.5
     - medium
     - The die is widened by whole sites beside the core to within one site of 1.5 times its height; the core keeps its size
     - Floorplan check ``die aspect`` in CI, seen failing on the bad floorplan case (``make check-floorplan-bad``)
