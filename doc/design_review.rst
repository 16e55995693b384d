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
layout's power and outline added R3-1 and R3-2. A reading of the epoch
rules for a marker in every cycle of an epoch added R4-1 and R4-2. A
reading of the specification and the interface specification alone,
for markers at any cycle, added R5-1 to R5-16, and a reading of the
two documents alone for host requests at any cycle (release 1.2)
added R6-1 to R6-19. A reading of the release 2.0 clock gating plan
(specification, sections 9.4 and 16) against the requirements, the
specification and the interface specification alone, before the RTL
change, added R7-1 to R7-14. A reading of the release 3.0 area plans
of the scheduler, the statistics unit and the lane (specification,
section 18) against the requirements, the specification and the
interface specification, which worked cuts, halts, initialization, a
full pool and resets through each plan and timed the changed paths in
trial syntheses of the modules alone, added R8-1 to R8-8. A reading of
the scheduler's one-write active bits, added after that reading, with
an exhaustive search of verdict and activation timings and random
trials of the slot pool at ``LANES`` = 6 to 12, added R8-9 and R8-10. A
reading of release 4.0, which sets ``LANES`` = 6 on the release 3.0
RTL, added R9-1 to R9-7. A reading of the plan of the 160 MHz grade
(specification, section 20) against the requirements, the
specification, the interface specification and the integration notes,
before any RTL or flow change, added R10-1 to R10-10. It ran every
testbench run at 6.25 ns, recomputed the stage budgets from the path
reports, and timed release 4.0's layout and a first trial layout at
6.25 ns. The last column names
the testbench run, model check or flow run that covers the finding. A
row marked *open* has no such run yet, and a part marked *not covered*
is reached by no case.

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
     - ``make power POWER_STAGE=final``; a LANES = 6 trial placement gave 40.3%, so LANES stayed 8 until release 4.0 (R9-6: 38.2% on the routed 6-lane layout of run 44)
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
     - Bench latency figure (20 cycles at 8 lanes, 18 at 6)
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
     - One lane gate at each lane's clock entry, enabled whenever a register of the lane can change, ahead of the lane's own gates; the trunk ends at the lane gates
     - Lane gate check in every bench run, seen failing once on a lane gate without the context loads (``make check-lane-gate-bad``); power workloads on the routed layout (``make power POWER_STAGE=final``)
   * - R3-2
     - The die that the integrator receives is 2,185.92 x 1,466.64 um, 1.490 times as wide as tall, where only the core is 1.5
     - medium
     - The die is widened by whole sites beside the core to within one site of 1.5 times its height; the core keeps its size
     - Floorplan check ``die aspect`` in CI, seen failing on the bad floorplan case (``make check-floorplan-bad``)
   * - R4-1
     - A marker that cuts an epoch between cycle 40 and cycle 800 started the next epoch with the contexts complete at that time. Which ones are complete depends on each candidate's code phase (a lane slews four chips a cycle) and on SRAM port timing, which the host cannot see, so the outcome could not be predicted or checked, and the model refused such cuts. At cycle 100 the release 1.0 RTL starts lane 0 alone, at cycle 799 all eight lanes
     - medium
     - A cut before cycle 800 starts the next epoch with no services. The selected candidates are dropped and stay active, with no verdict, void count or noise-floor update. From cycle 800 every selected service starts. The RTL is corrected by the ECO of release 1.1
     - Bench ``cuts_loading`` (k = 100, 799, 800, 1,022, a restart armed) and ``cuts_traffic`` (k = 300 and 850), failing on the release 1.0 RTL and passing on the ECO (``make eco-bench-release``, sign-off bench of the ECO)
   * - R4-2
     - A marker during the selection's first pass aborts the search in the RTL and the round-robin pointer stays, while the specification moves it for every epoch that reaches cycle 40. The next selection takes the same candidates again
     - low
     - The pointer moves as the complete first pass decides, also when a marker cuts the search. The RTL is corrected by the ECO of release 1.1
     - Bench ``cuts_selection`` (k = 40, 41 and 50) and ``cuts_traffic`` (k = 45), failing on the release 1.0 RTL and passing on the ECO (``make eco-bench-release``, sign-off bench of the ECO)
   * - R5-1
     - A candidate at 1 kHz Doppler that is active when E wraps from 65,535 to 0 without a restart is served 42.52 chips away from its true code phase
     - high
     - The 16-bit E and the phase formed from it are kept. The interface now obliges the host to have no candidate active across the wrap and to restart the stream with each replay of the snapshot (Interface, section 3, row 29), and the model refuses a case that breaks it
     - *Not covered*. A wrap takes 65,536 epochs
   * - R5-2
     - Section 5.2 formed Y and read the noise floor when the epoch starts, section 6.4 at cycle 40 after the writes of the epoch before. With K2 = 288 the two readings give LLRs 288 apart
     - medium
     - Section 5.2 reads the LLR word and the noise floor at cycle 40, after every write of the results of the epoch before, as the model does
     - Bench ``two_lanes`` (two candidates served in every epoch, each service using the LLR word written by the one before) and ``backpressure`` (a result admitted at cycle 32)
   * - R5-3
     - A cut at k = 500 of an epoch with a discarded service counts 8 voids by section 3.2 and 7 by sections 6.2 and 6.6
     - medium
     - Section 3.2 counts only the services that are not discarded
     - Bench ``cuts_loading``, discard scene (k = 500 with four discarded services, VOID_COUNT up by 4)
   * - R5-4
     - Held was not defined. An initialization could start before an admitted result's noise-floor write lands, and a low ``vrd_ready`` could keep INIT_BUSY set and indirect writes refused for ever
     - medium
     - Section 6.1 defines a held result, from the selection of its service until its LLR word and noise floor are written, and states that verdicts in the queue are not held, as the model and the statistics pipeline do
     - Bench ``reinit`` (writes refused while a held chain waits behind a full queue, accepted once the results are written) and ``reset_idle`` (an idle block with four verdicts waiting behind a low ``vrd_ready`` while HALT, NF_INIT and a compute reset arrive, and an indirect write accepted with the queue full)
   * - R5-5
     - A discarded service had no point at which its lane lets go, so in a cut epoch its slot was never freed
     - medium
     - Section 6.1: a lane holds its service until the service's chain position passes or a marker cuts its epoch, whichever comes first, also when the service is discarded
     - Bench ``cuts_loading``, discard scene (ACTIVE_COUNT 8 at cycle 300 of the cut epoch, 4 after the cut) and ``slots`` (a candidate that ends while its next service runs)
   * - R5-6
     - A HALT or NF_INIT transfer that completes at cycle 41, while the search runs, either cancels the selection or keeps it
     - medium
     - Section 6.2: HALT and a pending initialization are taken as they stand at cycle 40, a selection made then is completed and run, and a later request waits for it. The completion cycle itself stays behind interface row 5
     - Bench ``cuts_loading``, HALT scene (HALT written after a selection whose services still run and are void at the cut) and ``reinit`` (NF_INIT waits for running and loaded lanes)
   * - R5-7
     - A RESTART transfer that completes in the cycle of a marker applies to that marker or to the next, and completion was not tied to a compute cycle
     - medium
     - Section 8.1 defines completion as the cycle in which the compute side takes the data. No change of behaviour, because that cycle cannot be seen at the ports and interface row 4 keeps writes 200 cycles clear of markers
     - Model refusal of row 4. *Not covered* as a race
   * - R5-8
     - Command bits across transfers had no rule: RESTART followed by another write, two RESTARTs, and a compute or ring reset during a RESTART transfer
     - medium
     - Section 8.1: each command is carried by one transfer, commands written meanwhile go with the next one, the transfer after a compute reset carries only unsent commands, and a command cut by a ring reset takes effect in full or not at all, as the configuration crossing does
     - Bench ``cuts_loading``, last scene (two RESTART writes 40 cycles apart give one epoch 0), ``resets`` (a ring reset in each of 10 ring cycles after NF_INIT leaves the old or the new floor) and ``reset_restart_a`` to ``reset_restart_e`` (a compute reset 10 to 60 cycles after RESTART, with the outcomes of interface row 32)
   * - R5-9
     - With all 512 slots in use and ``cand_valid`` high, the candidate is refused, lost or written over a slot
     - medium
     - Section 6.1: ``cand_ready`` is low while every slot is in use. Since release 1.2 the offer is held and taken four cycles after the first release (section 6.1.2, interface row 26, modelled)
     - Bench ``pool_full`` (offers held on a full pool through 40 frees, offers presented in the cycle of a free, ``ACTIVE_COUNT`` read throughout), with every transfer cycle compared
   * - R5-10
     - Markers at cycles 0, 40 and 80: the pointer of a cut search is needed by the next snapshot 40 cycles later, and the first pass had no bound
     - low
     - Section 6.2 bounds the first pass at 6 x LANES + 3 cycles. A cut search runs on to the end of its first pass, and the next search and its snapshot begin in the cycle after, at cycle L = 6 x LANES + 4 of the new epoch at the latest. Interface row 25 keeps offers clear of the moved snapshot, and the model refuses a case that breaks it. The RTL is corrected by the ECO of release 1.1
     - Bench ``cuts_selection`` (k = 40, 41 and 50, a full-length first pass cut at k = 40 whose next search begins at cycle 52, a waiting selection that starts as a cut pass, and markers in the cycles around the pass's last decision), ``cuts_traffic`` (k = 45) and, since release 1.2 makes interface row 25 modelled, ``offers_any`` (offers while the snapshot waits after cuts at k = 40, 41, 46, 66 and 92 and at 44 then 50), all at ``LANES`` = 8, where a cut first pass can end after cycle 40 of the new epoch (``make bench-lanes`` from release 4.0, R9-2)
   * - R5-11
     - ``smp_valid`` low for 15 cycles after the marker and a cut at cycle 35, the 20th group: k = 35 by section 3.3 and k = 20 by the note in section 6.6
     - low
     - Section 6.6 counts k in ``clk`` cycles, with or without a group, as the model does
     - Bench ``cuts_early``, last scene (cut at cycle 35 after 15 empty cycles, with a held chain that admits all 8 results of the epoch before in cycles 25 to 32)
   * - R5-12
     - A result admitted in the cycle of the cutting marker is admitted by section 6.6 and void by one reading of section 3.2
     - low
     - Both sections read "in cycle k or earlier"
     - Bench ``cuts_early`` (k = 32, the held chain admits its last result in the cycle of the marker)
   * - R5-13
     - A void epoch 0 after a restart closes and the next epoch is cut at k = 2 before the chain starts: its 8 voids are counted at the cut, at their positions, or at both
     - low
     - Section 6.5 counts every void service exactly once, at the deadline or cut that voids its position where that comes first
     - Bench ``cuts_loading``, last scene (void epoch 0 with 8 services, the next epoch cut at k = 2, VOID_COUNT up by 24 over the three epochs)
   * - R5-14
     - ``rst_n`` released 0.1 ns before a ``clk`` edge: a marker two edges later falls in cycle 2 or cycle 3
     - low
     - Section 3.2 states that the release can be seen one edge later. Interface row 30 gives the outcomes and has a stream source send its first marker at cycle 4 or later
     - Bench ``reset_release_1`` to ``reset_release_6`` (stream start at the release of a compute reset, a marker in each of cycles 1 to 6, with the outcomes of interface row 30 as variants)
   * - R5-15
     - STATUS.HALTED was not defined: with HALT set after cycle 40 and 8 lanes running it reads 1 or 0
     - low
     - Interface section 2.2 defines HALTED as the HALT bit in force on the compute side, as the RTL and the model give it
     - Bench ``reinit`` (STATUS read under HALT while results are held, HALTED 1 with IDLE 0)
   * - R5-16
     - Section 7 gave the latency as at most 26 cycles, while the chain gives 12 + LANES (20 at 8 lanes, 24 at 12)
     - low
     - Section 7 gives 12 + LANES and names 26 as the limit that it meets
     - Verdict timing check of every bench run and ``FIGURE verdict_latency`` (20 at LANES = 8, 18 at LANES = 6)
   * - R6-1
     - Between the release of a compute reset and the end of the initialization that follows, ``cand_ready`` was not decided: no rule set INIT_BUSY before the transfer after the reset
     - high
     - Interface 2.2 and 3.1: INIT_BUSY is set and ``cand_ready`` is low from the assertion of ``rst_n`` until that initialization has ended
     - Bench ``reset_release_1`` to ``reset_release_6`` (two offers presented from cycle 0 after the release, taken as ``cand_ready`` rises)
   * - R6-2
     - The minimum compute reset is shorter than one ring period, and the transfer after a reset was given only for 8 cycles, so a short reset could leave ``cand_ready`` low for ever
     - high
     - Interface 3.1 gives the window of the transfer after a reset of L cycles, and specification 9.2 the minimum length for which it follows
     - *Not covered*. The bench applies compute resets of 8 cycles
   * - R6-3
     - A discarded service in an epoch cut before cycle 40 seemed to get two release requests, which would free its slot twice or under a new candidate
     - high
     - Specification 6.1.5: the release events of a cut cover disjoint services (those of the epoch in the result chain and those of the cut epoch), so each service asks for its release once. The RTL already did so
     - Bench ``cuts_release`` (cuts from 1 to 39 with discarded next-epoch services, late admissions under back-pressure and offers held into freed slots) and the model's check of every release in every case
   * - R6-4
     - Interface row 2 said a freed slot is taken once shown if it is the lowest, which disagrees with the two-step search when slots are freed in consecutive cycles
     - medium
     - Row 2 states the two-step rule of specification 6.1.2
     - Bench ``slots_search`` (slots 35 down to 28 freed one a cycle, the first held offer taken into slot 33), with every transfer cycle compared
   * - R6-5
     - The testbench window W1 of interface 3.1 was one cycle short for the late synchronizer edge
     - medium
     - W1 is 22 to 30 cycles, and the model uses that window
     - Bench ``ring_marker_a`` to ``ring_marker_h`` and ``ring_halt_a`` to ``ring_halt_h`` (a write in each ring cycle of the window, both outcomes as variants)
   * - R6-6
     - A configuration write queued behind an earlier transfer had no window, and row 13 promised that a CONTROL write two ring cycles before MEM_COMMAND is in force, which a queued write is not
     - medium
     - Interface 3.1 gives the window of a queued write, and row 13 keeps its promise only without a transfer in progress
     - Bench ``ring_queued`` (HALT queued behind a GAINS write, then MEM_COMMAND, accepted or refused as listed)
   * - R6-7
     - With a selection at cycle 40 and HALT in force from cycle 41, STATUS showed HALTED and IDLE until the first context write, and a host that then wrote MEM_COMMAND had its write refused, against row 14
     - medium
     - ``STATUS.IDLE`` is the quiet condition of specification 8.3, under which indirect writes are accepted. The RTL is corrected by the ECO of release 1.2
     - Bench ``ring``, last directed scene (HALT swept across the selection in eight epochs, an indirect write once STATUS shows HALTED and IDLE), failing on the release 1.1 RTL (scene 3) and passing on the ECO (``make eco2-bench-release``, sign-off bench of the ECO)
   * - R6-8
     - An indirect access that a ring or compute reset meets had no outcome
     - medium
     - Interface row 31 lists the outcomes. A write that a compute reset meets can be done and still read REFUSED, which the row states
     - Bench ``resets`` (a ring reset in each of 10 ring cycles of an access) and ``reset_memory`` (a compute reset 18 cycles after a read command). *Not covered*: a write that a compute reset meets, which the model does not follow
   * - R6-9
     - A RESTART that a compute reset meets had no outcome, and one outcome makes E 0 again at the second marker
     - medium
     - Interface row 32 lists the outcomes
     - Bench ``reset_restart_a`` to ``reset_restart_e``
   * - R6-10
     - A status read soon after a ring reset could return 0 instead of the compute-side value
     - medium
     - Interface row 33 lists the outcomes
     - *Not covered*. The model has no ring reset inside a case
   * - R6-11
     - The cycle at which a configuration is in force at a marker was stated three ways
     - low
     - The rule is given once, in interface 3.1, and specification 8.1 and 6.6 refer to it
     - Bench ``ring_marker_a`` to ``ring_marker_h``
   * - R6-12
     - Specification 3.2 and interface row 30 numbered the cycles after a reset release one apart
     - low
     - One numbering, in specification 3.2
     - Bench ``reset_release_1`` to ``reset_release_6``
   * - R6-13
     - A release forced by a context write could meet another release in the same cycle
     - low
     - Specification 6.1.5, item 1: the forced release is the one issued in that cycle
     - The model's check of every release in every case
   * - R6-14
     - Which lane's entry holds a discarded service's release was not stated, and the order decides which slot a transfer takes
     - low
     - Specification 6.1.5 names the entry
     - Bench ``cuts_release``, with every transfer cycle compared
   * - R6-15
     - The prefetch cycle was given as 40 in sections 5.2 and 6.4 and as 40 + 2 + n in 6.1.3
     - low
     - Sections 5.2 and 6.4 give the prefetch cycles of 6.1.3
     - Bench ``two_lanes`` and ``backpressure``
   * - R6-16
     - An errored MEM_COMMAND could clear DONE or REFUSED, and the host would lose a refusal at the edge of BUSY
     - low
     - Interface 2.2: an errored command changes no MEM_STATUS bit
     - Bench ``ring_mem_error``
   * - R6-17
     - A marker exactly at cycle 40, or at the delayed start of a selection, was not covered by "between"
     - low
     - Specification 6.1.4 includes both ends
     - Bench ``cuts_selection`` (second cuts at cycle 40 and at the delayed start), at ``LANES`` = 8 (``make bench-lanes`` from release 4.0, R9-2)
   * - R6-18
     - How fast ``cand_ready`` and ``vrd_valid`` fall at the assertion of ``rst_n`` was not stated
     - low
     - Specification 9.2: both fall with the asynchronous assertion
     - The bench's check of both outputs in every cycle of every compute reset
   * - R6-19
     - Rows 9 and 27 cited another section, a sentence of specification 3.2 read as if the wrap of E voids an epoch, and row 21's window did not follow from its reason
     - low
     - Text corrected
     - Documents only
   * - R7-1
     - After a long idle the statistics unit holds nothing, so no listed enable term covered the loader's context write into it, and the first service's context would be lost
     - high
     - The statistics gate's enable takes the context write (``svc_load``)
     - Bench ``idle_service`` (services after 1, 4 and 100 idle epochs); the RTL's statistics gate check
   * - R7-2
     - No enable term covered the two steps of the pool search after an allocation change, so a second offer five cycles later could take the first one's slot
     - high
     - The scheduler gate's enable takes the pool's ``changed`` and ``changed_delayed``
     - Bench ``idle_search`` (offers away from markers and cycle 40, records read back); the RTL's scheduler gate check
   * - R7-3
     - Enables read as unit-wide states (any valid flag, a slot occupied) would keep the statistics and scheduler gates open with two lanes busy and miss 10.50 mW
     - high
     - Every first-level enable is formed from events and short windows
     - Run 23 and the release run's power workloads (two lanes busy)
   * - R7-4
     - ``NF_INIT`` and ``RESTART`` arrive in one transfer, and no enable term took that arrival in idle
     - medium
     - The scheduler gate's enable takes ``config_update`` and ``config_nf_init``
     - Bench ``idle_commands`` (both commands at three positions and with the stream stopped)
   * - R7-5
     - The cycle count after a marker had no stated place, and behind a gate it would stop
     - medium
     - The count stays in the epoch timer, in the always-running group (section 9.4)
     - Bench ``idle_service`` (no groups in cycles 1 to 30, offers at 5 and 38)
   * - R7-6
     - The statistics unit's LLR and noise-floor writes and prefetch reads pass the scheduler's arbiter, and no scheduler term covered them
     - medium
     - The scheduler gate's enable takes the arbiter's moving bank bits and ring access
     - Bench ``idle_llr_words`` (LLR word and noise floor read back between services under HALT)
   * - R7-7
     - The reset style was not stated, and a register cleared synchronously behind a closed gate would survive a reset
     - medium
     - Section 9.4: every register behind a gate with a reset value is cleared asynchronously
     - Bench ``idle_reset_queue`` (verdicts held and two quiet epochs, then a compute reset of 8 cycles); the 4-cycle reset only in traffic (``resets``)
   * - R7-8
     - The 0.3 ns skew rule between the always-running group and the gated registers was broken by the plan's own arrivals (up to 0.49 ns)
     - medium
     - Section 9.4 states 0.5 ns, the largest difference, and its hold cells
     - Sign-off slack and the project's clock report on each layout (runs records)
   * - R7-9
     - The enable budgets used mean arrivals; at the extremes the first-level budget is 4.94 ns
     - medium
     - Section 9.4 gives the budgets at the extremes
     - Sign-off slack; the first-level enable paths had 1.57 ns or more at the slow corner in run 23
   * - R7-10
     - The always-running group's registers, gates and counts were not given
     - medium
     - Section 9.4 lists the group (70 registers, 29 gates)
     - Bench ``idle_service`` (eight offers after 100 idle epochs); gated-flop check
   * - R7-11
     - The RTL's gate checks were undefined in scan shift, where every register changes
     - medium
     - The checks are off while ``scan_en`` is high
     - The scan shift simulation of the routed netlist (``make check-scan``)
   * - R7-12
     - Section 16 gave two release 1.2 baselines, a 12% basis that 10.50 mW does not meet, and did not say on which power the ratios are taken
     - medium
     - One baseline per purpose; 11.7%; ratios on standard-cell power
     - Documents only; the power check reports both
   * - R7-13
     - The register and gate counts did not close (87 against 93, 19 trunk gates without a first-level parent)
     - low
     - Section 9.4's tables give the intake's and the epoch timer's registers and the ring crossings' 19 gates in the always-running group
     - Gated-flop check and the power check's clock-level table
   * - R7-14
     - Section 13 cited section 9.1 for the lane gate
     - low
     - Text corrected
     - Documents only
   * - R8-1
     - The plans' own targets give 48,832 cells for the block (48,500 by their estimates), over the target of 46,000
     - high
     - Unit targets set to the estimates (section 18.4), each unit makes one further attempt, and the block's figure is recorded against 46,000
     - The synthesis report of the flow (``make synth``, ``make unit-kinds``): 47,402 cells, the miss listed in ``tb/pending``
   * - R8-2
     - The statistics unit's changes add up to about 820 cells, not the 1,297 of its target, and the whole 16 x 32 product is counted although the plan's own timing rule withdraws it
     - high
     - Target stated from the changes taken; the scale stage may use the lanes' bound with a simulation check on every admitted word
     - The synthesis report of the flow (10,341 cells, over the target, listed in ``tb/pending``); ``make bench``, whose bound check fires on a copy with a head word out of range
   * - R8-3
     - The scheduler's target is 290 to 450 cells below its own measured parts, and 16 OR trees replace 15 summary flops at a cost
     - medium
     - Measured: the summary formed from the snapshot plane took 24 cells fewer than the 16 flops, so it is formed there
     - The synthesis report of the flow
   * - R8-4
     - Without a stored triple delta the chip of sample 3 takes a second carry chain in every group: 0.12 ns worse than release 2.1 in a trial of the code NCO
     - medium
     - A live triple delta is loaded with the context, and only the shadow's copy goes
     - The synthesis path report (chip 3 registers +3.20 ns); sign-off slack of run 41, +0.851 ns
   * - R8-5
     - The 16 x 32 product in one cycle is 0.10 ns worse than the two registered halves in a trial
     - medium
     - The halves stay and only the adder is shared
     - The synthesis path report; sign-off slack of run 41, +0.851 ns
   * - R8-6
     - The reason that an activation only hits a free slot was wrong: after a release in cycle t_a - 1 the slot shown in t_a + 2 is allocated
     - low
     - Section 18.1 gives the reason (the link is closed until the fourth cycle after the activation), and the RTL reports a toggle of a bit in the wrong state in simulation
     - ``make bench``, every run, and the new case ``slots_shown``
   * - R8-7
     - The loader's context bus, driven from its accumulator, toggles in about 128 cycles of 1,023 at full load, not costed
     - low
     - Holding the bus at zero between strobes cost 153 cells, so the bus is left as it is and measured
     - The power check of run 41 (full load 26.826 mW against 29.832), with the bus's toggling not measured apart
   * - R8-8
     - The lane's start selections move to the register inputs and take the marker from the far end of the broadcast
     - low
     - Paths reported
     - The synthesis path report (+3.48 ns to the lane 7 NCO registers); sign-off slack of run 41, +0.851 ns
   * - R8-9
     - At ``LANES`` = 9 or 10, verdicts in cycles 29 to 37 with activations in 29, 34 and 39 leave the third activation waiting at the snapshot, which then lacks it (the candidate is served an epoch late)
     - high
     - Above eight lanes the snapshot takes a waiting entry from a register of its own (section 18.1)
     - The pool's search and random trials at ``LANES`` = 6 to 12 (5,000 each, none differing after the fix, 35 and 101 before it at 9 and 10); the bench builds ``LANES`` = 6 from release 4.0 (8 before it) and ``make bench-lanes`` builds 8, and the fix leaves the netlist unchanged at both
   * - R8-10
     - Section 18.1 did not describe the queue, still named the summary register, and section 6.1.3 set the active bit at the end of t_a
     - low
     - Text corrected
     - Documents only
   * - R9-1
     - At six lanes ``flow/config.mk`` still set release 3.0's 8-lane outline, and ``make place check-floorplan`` failed with ``FAIL utilization: 46.14 % of 2824193 um2 (plan 52 %)``
     - high
     - The outline is derived again by ``make outline`` on the 6-lane netlist (core 1,939.20 x 1,292.76 um, spare grid 13 x 9 at 156.61 x 141.75 um) and set in ``flow/config.mk`` by commit ``dd9a89e``
     - ``make check-floorplan`` in CI, 50 of 50 on the 6-lane placement
   * - R9-2
     - At six lanes the longest first pass makes 13 decisions (the first in s+3, the last in s+39). A cut at k = 40 starts the old search in cycle 0 of the new epoch, its last decision falls in cycle 39 and the new selection starts on time at 40, so L = 40. ``start_pending``, ``launch_cut``, ``u_pending_gate`` and the launch branch of ``cut_pass`` never act: a probe counted no delayed launch in the 12 bench runs at six lanes, against 8 delayed and 3 cut launches in ``cuts_selection`` at eight. ``cuts_selection``'s latest-start scenes test nothing, its k = 95 scene has no second pass, and R5-10, R6-17 and R8-9 no longer hold at six lanes
     - medium
     - The delayed start stays for 7 to 12 lanes. A bench build at ``LANES`` = 8, with its cases generated at eight lanes, plays the runs that hold ``cuts_selection``, ``cuts_traffic`` and ``offers_any``. Specification 6.2 gives L at six lanes and states that the logic is not exercised there
     - ``make bench-lanes`` in CI: the runs ``idle``, ``two_lanes``, ``epochs`` and ``reinit`` at ``LANES`` = 8 with their cases built at eight lanes, 4 of 4 passed at commit ``0626f8f``
   * - R9-3
     - The model's ``--lanes`` defaults to 8, so ``model/generate.py two_lanes`` without it writes an 8-lane case and the bench fails with ``LANES of the case: register 0000 reads 53500601, expected 53500801``
     - medium
     - The model stays as it is. ``make ci-model`` and ``make cases`` pass the top level's ``LANES``, and the documents tell the reader to pass ``--lanes 6``
     - ``make ci-model`` in CI; the bench's ID check at the start of every case
   * - R9-4
     - At six lanes ``ID`` reads 0x5350_0601, while integration section 16 said that it still reads 0x5350_0801 and specification sections 17 and 18 said that the register values are release 2.1's
     - medium
     - Documents give 0x5350_0601 for release 4.0 (specification 19, Interface 2.2, integration 17) and state the older values as those of their releases
     - The bench's ID check at the start of every case
   * - R9-5
     - The gate table and the always-running group were given at eight lanes only (specification 9.4, integration section 9's 70 registers, R3-1, the testbench notes' eight lane gates)
     - low
     - Specification 9.4 gives both at six lanes, with the formulas of the counts that follow the lane count (67 registers and 28 gates in the always-running group)
     - ``make gated-flops`` and the RTL's gate checks in every bench run
   * - R9-6
     - The power figures were release 3.0's, and the two-lane ratio at six lanes was only estimated (36.8% on the placed layout)
     - low
     - Measured on the routed 6-lane layout
     - ``make power POWER_STAGE=final`` on run 44's layout and the power check of run 45 (``make signoff``): two lanes busy 38.2% of full load, 7.711 mW
   * - R9-7
     - Other figures were given at eight lanes: specification 1 default 8, 6.2 L = 52, section 7, DR-17 and R5-16 latency 20 (18 at six lanes), sections 12, 18 and 18.4 ``LANES`` stays 8, integration 16.2 chains of 1,293 flops (seven of 1,102 and one of 1,101) and spare grid 14 x 9 (13 x 9), the README's eight correlator lanes, the test case notes' 17 visits and k = 89, 90 and 91 (13 visits and k = 77, 78 and 79 at six lanes) with case lengths at eight lanes, and R8-9's bench at ``LANES`` = 8 only (now 6 only)
     - low
     - Documents corrected
     - Documents only
   * - R10-1
     - At 6.25 ns the testbench's ``ring`` run fails on ``idle_commands``: every one of its nine variants is dropped and the candidate is still waiting in cycle 11096. The variants cover the take in cycles 11088 to 11096, one for each cycle of W1 at 7.3 ns (22 to 30), while the rule in clock edges gives W1 = 26 to 35 cycles at 6.25 ns. The 160 MHz sign-off therefore fails its bench check
     - high
     - None within the release, whose cases and model are held fixed. The miss is listed in ``tb/pending`` for the 160 MHz configuration, and specification 20.5 gives the windows at 6.25 ns
     - The bench check of the 160 MHz sign-off (fails on this run alone, listed); the same run passes in the 137 MHz sign-off of the same layout
   * - R10-2
     - 50 ns is exactly 8 periods of 6.25 ns, so at 160 MHz the ring clock keeps one phase against ``clk`` through every run, and the races of interface section 3.2 are reached at one phase only (at 7.30 ns the phase moves 6.2 ns a ring cycle)
     - medium
     - ``make bench BENCH_PERIOD=6.24`` plays every run with the phase moving 0.08 ns a ring cycle (specification 20.5). The locked testbench takes the ring period from each case, so the sign-off's own runs keep the one phase
     - ``make bench BENCH_PERIOD=6.24`` on release 4.0's RTL and testbench, which release 4.1 keeps: 11 of 12 runs pass, and ``ring`` fails on ``idle_commands`` as at 6.25 ns (R10-1)
   * - R10-3
     - The plan's one power measure, repair giving spare slack back, was not in the flow, and it reaches data-path cells only. The trial was 0.491 mW over at full load and 0.108 mW over with two lanes, of which 0.195 and 0.044 mW were in the clock network, so full load would stay 0.183 mW over with the logic at release 4.0's energy per cycle
     - high
     - Four measures (specification 20.4): synthesis at high effort, timed placement and setup repair that give spare slack back to area and power, scan enable kept out of functional setup repair, and shift pads on the ring clock mux built from delay cells
     - The power check of run 62 (``make signoff``) at 160 MHz: idle 1.300, two lanes 8.796 and full load 23.108 mW against 1.341, 9.006 and 23.588 (release 4.1 record, sections 1 and 6)
   * - R10-4
     - ``mk/power.mk`` held the 137 MHz workloads to release 4.0's own figures, which the plan did not state and the trial missed (idle 1.152 against 1.148 mW), and the check printed its targets to 10 uW
     - medium
     - The release's targets hold the energy per cycle at 160 MHz and the shares of full load at both clocks (specification 20.4). At 137 MHz the check holds the shares, and the figures are reported against release 4.0's. Targets are printed to 1 uW
     - The power check at both clocks in ``make signoff``
   * - R10-5
     - The plan kept scan enable out of functional setup repair, but ``flow/layout_constraints.tcl`` freed it with 40% of 6.25 ns of input delay, and repair grew its tree to 2,885 cells and 27,403 um2 (release 4.0: 2,043 and 18,583 um2), half of the trial's growth in cell area
     - medium
     - The layout's functional constraints give scan enable no setup budget (input delay 0 ns); hold repair keeps it, and shift times it at 40 ns
     - The scan-enable tree of run 62's layout, counted from the port: 1,687 cells and 12,097 um2; setup and hold in shift pass in both sign-offs of run 62
   * - R10-6
     - The plan gave no size budget. The trial's netlist held 41,050 cells against release 4.0's target of 40,000, and its placed utilization was 52.20%, which the floorplan check (51% to 53%) does not catch
     - medium
     - Specification 20.4 states both targets. Synthesis at high effort gives 39,922 cells at 6.25 ns
     - ``make synth`` (39,922 cells) and ``make place`` (51.77%) of run 62, release 4.1 record section 4
   * - R10-7
     - The plan placed the pins with ``PIN_MODE`` exact, but ``flow/config.mk`` still set follow, in which ``make handoff-compare`` checks edge and order and lets a pin move along its edge
     - medium
     - ``PIN_MODE`` exact against release 4.0's abstract (from run 45's layout), so that the pins are placed from the abstract and compared in position and outline
     - ``make handoff-compare`` in run 62 (5 of 5 in exact mode: names, directions, layers, shapes, positions and outline equal) and ``make handoff-compare-bad`` (``smp_valid`` moved by a site, found)
   * - R10-8
     - The enable budgets of section 9.4 were not restated at 6.25 ns, and they assumed 0.18 ns of latch setup where Liberty gives 0.283 ns at the trunk's slew. The worst enable from a gated register has 3.659 ns after its clock to output, 0.23 ns less than the table's rule, and the plan's row took its 7.30 ns slack from another path
     - medium
     - Specification 20.3 gives the budgets at both periods with the measured setup and arrivals, and 20.2 states that the 7.30 ns column is each class's worst path
     - ``make path-classes`` on run 62's layout at 6.25 ns: clock gate enables +0.452 ns, input ports +0.535 ns (release 4.1 record, section 3)
   * - R10-9
     - The stage table left out the input and output ports, the verdict queue, the ring and other registers (4,748 ends), among them the trial's second-tightest class, ``vrd_ready`` at +0.189 ns, and called the reset bound one compute period, where its input delay leaves about 0.97 ns inside the block
     - medium
     - Every class is in the table of specification 20.2, and 20.1 gives the reset's bound inside the block
     - ``make path-classes`` with every class on release 4.0's layout and on run 62's (release 4.1 record, section 3)
   * - R10-10
     - Figures in section 20 were wrong: the SRAM clock-to-output range left out the 256x64's 5.50 ns, the SRAM clock leads the address and enable registers by 1.58 ns and not 1.24 ns, the NCO's 0.31 ns was derated skew and not padding, and W1 at 6.25 ns is 26 to 35 cycles
     - low
     - Text corrected
     - Documents only

The reading of release 4.0 covered the RTL, the specification, the
interface specification and the integration notes. It ran the 69
cases that build at six lanes, 30 random cut and back-pressure runs of
a case description of its own, and a probe on the selector that counts
delayed and cut launches, and found nothing beyond R9-1 to R9-7.
