.. ------------------------------------------------------------------
.. specification.rst
.. Block specification of the sequential verifier
.. ------------------------------------------------------------------

========================================================
Chineridge-SPRT Sequential Verifier: Block Specification
========================================================

1. Design
=========

``sprt_verifier`` is the weak-satellite verifier of a high-sensitivity
GNSS receiver. Acquisition hands it candidate peaks (PRN, code phase,
carrier Doppler). The verifier replays the snapshot sample stream
against each candidate, one 1 ms epoch at a time, and runs a Wald
sequential test on the noncoherent power until the candidate is
accepted, rejected or reaches the maximum dwell. It is a flat block on
IHP SG13G2 with five SRAM macros, clocked at 137 MHz (7.30 ns).

The block contains ``LANES`` correlator lanes (default 6, allowed 6 to
12). Each lane serves one candidate for one epoch. An epoch is 1,023
sample groups of four complex samples, so the sample rate is 4.092 MHz
and the C/A code advances about one chip per group. A full block
completes ``LANES`` candidate-epochs every 1,023 cycles while groups
arrive every cycle, six at the default. Section 12 gives the reason
for the default.

The units are listed in the following table, west to east.

=====================  ====================  =====================================================================
Unit                   Module                Function
=====================  ====================  =====================================================================
Sample port            ``sample_port``       West registers, epoch length check, epoch events
Broadcast              ``sample_broadcast``  One register per lane pair at the west end, gated per pair
Lane (x ``LANES``)     ``correlator_lane``   Carrier and code NCOs, Gold generator, four accumulators
Statistics unit        ``statistics_unit``   Power, noise floor, LLR, compares, verdicts
Verdict queue          ``verdict_queue``     ``LANES`` verdicts and the east output register
Dwell scheduler        ``dwell_scheduler``   Intake, slot pool, selection, context loader, SRAM ports
Register-ring slave    ``ring_slave``        Ring frames, registers, crossings to the compute clock
Wrappers               ``sram_*`` etc.       SRAM macros with gated clock and read register, clock gates, clock mux,
                                             synchronizers
=====================  ====================  =====================================================================

2. Numbers and conventions
==========================

Every shift written ``>>>`` is arithmetic and truncates toward negative
infinity (floor division by a power of two). ``sat16`` and ``sat32``
clamp a signed value to the range of a 16-bit or 32-bit two's
complement number. Additions on NCO registers wrap modulo 2^32.
Accumulators are 24-bit two's complement and wrap modulo 2^24 (an
epoch sum stays below 2^17, so they never wrap in practice). An epoch
adds at most 1,023 group sums of at most 48 in magnitude, so every
accumulator value lies within +-49,104. The lanes therefore store 17
bits of each accumulator and of each result chain word, and extend the
sign to 24 bits at the chain output, so bits 23 to 17 of every chain
word equal its bit 16.

3. Sample stream
================

3.1 Sample format
-----------------

A group is one 16-bit word on ``smp_data``, accepted in every cycle in
which ``smp_valid`` is high. It holds four complex samples in time
order. Sample k (k = 0 is the earliest) uses bits 4k+3 down to 4k, as
the following table shows.

===========  ===========================================
Bit          Meaning
===========  ===========================================
4k           I magnitude (0 means 1, 1 means 3)
4k+1         I sign (1 is negative)
4k+2         Q magnitude (0 means 1, 1 means 3)
4k+3         Q sign (1 is negative)
===========  ===========================================

Each component therefore takes one of the values +1, +3, -1 and -3.

3.2 Epochs
----------

``smp_epoch`` is read only together with ``smp_valid``. A group with
``smp_epoch`` high is a marker. It starts a new epoch and is the
epoch's group 0. The epoch closes at its group 1,022 (the 1,023rd
group), so its results never wait for the next marker or for
``smp_valid``.

* A marker that arrives before the current epoch has closed cuts that
  epoch short. The cut epoch is void: none of its services is written,
  and each one that is not discarded (section 6.2) is counted in
  ``VOID_COUNT``. Results of the epoch before it that are not admitted
  in the cycle of the marker or earlier are void and counted too. The
  marker starts the next epoch as usual. Whether that epoch has
  services, and what becomes of the results and the selection in
  flight, depends on the cycle of the marker, as section 6.6 gives.
* Groups that arrive after an epoch has closed and before the next
  marker, and groups before the first marker after a compute reset,
  are dropped and counted in ``DROP_COUNT``.
* Cycles after a compute reset are numbered from cycle 1, the ``clk``
  cycle that ends with the first rising edge at which ``rst_n`` is
  high. The interface specification counts in the same way. The sample
  port takes groups from cycle 3. Groups in earlier cycles, markers
  included, are ignored and not counted, because the port is still in
  reset behind its synchronizer. ``rst_n`` is asynchronous, so a
  release close to a ``clk`` edge can be seen one edge later, and the
  port then takes groups from cycle 4.
* Gaps in ``smp_valid`` inside an epoch are allowed. Cycles without a
  group do not advance any NCO or accumulator.

The stream epoch number ``E`` (16 bits, wrapping) is 0 for the epoch
started by the first marker after a compute reset and grows by one at
every later marker, cutting or not. A stream restart command
(section 8) makes the first marker after its transfer start epoch 0
again, and the epoch started by that marker is void for every lane,
because its contexts were built for the old count. The code phase of
section 4.2 is formed from this 16-bit value, so a candidate that is
active when ``E`` wraps from 65,535 to 0 is served at the phase of
epoch 0 and not at its true phase.

3.3 Timing reference
--------------------

Cycles are counted on ``clk``. "Cycle n after the marker" means n
cycles after the cycle in which the marker group is on the west pins.
``t_c`` is the cycle in which an epoch's 1,023rd group is on the west
pins. The following table gives the pipeline of a group.

==========  ==========================================================
Cycle       Stage
==========  ==========================================================
t           Group on the west pins
t+1         West port register
t+2         Pair register at the west end
t+3         Lane input register (operand isolation)
t+4         Carrier mix with the table values
t+5         Code wipe-off and sum of the four samples
t+6         Accumulators hold the sums up to this group
t_c+7       Result registers loaded. The chain head (lane ``LANES``-1) is at the statistics unit
==========  ==========================================================

4. Candidates and services
==========================

4.1 Candidate word
------------------

A candidate is one 64-bit word on ``cand_data``, transferred in a cycle
in which ``cand_valid`` and ``cand_ready`` are both high.

=========  =====  ==================================================================
Bits       Width  Field
=========  =====  ==================================================================
63:52      12     Host tag, echoed in every verdict of the candidate
51:46      6      PRN. The generator uses PRN mod 32, with 0 standing for PRN 32
45:36      10     Code phase at stream epoch 0, whole chips (values over 1,022 wrap)
35:26      10     Code phase at stream epoch 0, chip fraction in units of 2^-10 chip
25:0       26     Carrier NCO step ``s``, signed, in units of 2^-32 cycle per sample
=========  =====  ==================================================================

The step ``s`` covers about +-32 kHz. The noise-floor entry of a
candidate is ``{PRN mod 32, s[25:23]}`` (8 bits): 32 PRNs and eight
Doppler bands of 8 kHz.

4.2 Code step and code phase
----------------------------

The code Doppler is the carrier Doppler divided by 1,540. The code step
per sample, in units of 2^-32 chip, is ``q = 2^30 + d`` with

    d = (s * 10894) >>> 24

The code phase ``p`` is kept in units of 2^-32 chip, modulo
``M = 1023 * 2^32``. The candidate gives
``p0 = chip * 2^32 + fraction * 2^22``. Each epoch of 1,023 groups
advances the phase by 1,023 whole chips and ``4092 * d`` units, so the
phase at the first sample of stream epoch ``E`` is

    p(E) = (p0 + E * 4092 * d) mod M        (result in 0 to M-1)

The service of epoch ``E`` starts with chip index ``n = p(E) >> 32``
and code NCO fraction ``f = p(E) mod 2^32``.

4.3 C/A code
------------

G1 and G2 are the standard 10-stage C/A registers (G1 = 1 + x^3 +
x^10, G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10), both all ones at
chip 0, with stage 10 as G1's output. The chip value of a code with
G2 taps (a, b) at index n is

    chip(n) = G1_10(n) xor G2_a(n) xor G2_b(n)

where X_i(n) is stage i of register X after n steps from all ones. The
PRN's taps are those of the interface specification's PRN table (the
standard phase-selector pairs for PRN 1 to 32). The noise code uses
the taps in ``NOISE_CODE``; the default (3, 5) is a C/A-family code
that no satellite transmits. Chip value 0 multiplies a sample by +1,
chip value 1 by -1.

4.4 Correlation
---------------

A service starts at the marker of its epoch with carrier phase
``theta = 0``, chip index ``n`` and fraction ``f`` from section 4.2,
and the four accumulators at zero. For every group g of the epoch,
with samples (I_k, Q_k) for k = 0 to 3:

* carrier phase of sample k: ``phi_k = theta + k * s`` (mod 2^32),
  with ``s`` sign-extended to 32 bits;
* table index ``i_k = phi_k[31:27]``;
* mixed sample ``A_k = I_k * C[i_k] + Q_k * S[i_k]`` and
  ``B_k = Q_k * C[i_k] - I_k * S[i_k]``;
* chip offset ``o_k = (f + k * q) >> 32`` (0 or 1), and the sample's
  chip index ``n + o_k`` (mod 1,023);
* prompt sums ``PI += sum_k (1 - 2 * chip_prn(n + o_k)) * A_k`` and
  ``PQ += sum_k (1 - 2 * chip_prn(n + o_k)) * B_k``;
* noise sums ``NI`` and ``NQ`` the same with the noise code;
* then ``theta += 4 * s``, ``u = f + 4 * d`` (exact, signed),
  ``n = (n + 1 + floor(u / 2^32)) mod 1023`` and ``f = u mod 2^32``.

The carrier table, indexed by the top five phase bits, is
``C[i] = round(3 * cos(2 * pi * (i + 0.5) / 32))`` and
``S[i] = round(3 * sin(2 * pi * (i + 0.5) / 32))``. Its values are
listed in the following table.

=======  ====================================================================================
Table    Values for i = 0 to 31
=======  ====================================================================================
C        3 3 3 2 2 1 1 0 0 -1 -1 -2 -2 -3 -3 -3 -3 -3 -3 -2 -2 -1 -1 0 0 1 1 2 2 3 3 3
S        0 1 1 2 2 3 3 3 3 3 3 2 2 1 1 0 0 -1 -1 -2 -2 -3 -3 -3 -3 -3 -3 -2 -2 -1 -1 0
=======  ====================================================================================

5. Statistics
=============

5.1 Power
---------

With the shift ``sh`` of the service's configuration (0 to 8):

    P  = sat16(PI >>> sh)^2 + sat16(PQ >>> sh)^2
    Pn = sat16(NI >>> sh)^2 + sat16(NQ >>> sh)^2

With ``sh = 8`` the operands are the accumulators' top 16 bits. A
smaller shift keeps the operands above the truncation, so the noise
floor follows the real noise power. P and Pn are 32-bit unsigned.

An accumulator is at most 49,104 in magnitude (1,023 groups of at most
48), so bits 23 to 17 of each accumulator in a result word equal its
bit 16, and only ``sh = 0`` can saturate. The statistics unit relies on
this bound, and the RTL checks it in simulation on every admitted word.

5.2 Noise floor and LLR
-----------------------

Each candidate's LLR (32-bit signed) and epoch count (16-bit) are held
in its LLR word, which is cleared at intake. The noise floor ``N``
(32-bit unsigned) is held per noise-floor entry. With the service's
``K1`` and ``K2`` (16-bit unsigned):

    Y     = (LLR << 8) - K2 * N          formed at the prefetch
    LLR'  = sat32((Y + K1 * P) >>> 8)    equal to sat32(LLR + ((K1 * P - K2 * N) >>> 8))
    N'    = N + ((Pn - N) >>> 4)
    count' = count + 1

The LLR word and the noise floor are read by the prefetch in the cycles
that section 6.1.3 gives, after every write of the results of the epoch
before (section 6.4). The LLR of every lane therefore uses the noise
floor as it stood before any update by the results of its own epoch.
The noise-floor updates of one epoch apply in processing order, each on
the value left by the one before, so two lanes on one entry in one
epoch have a defined result.

5.3 Outcome
-----------

After the update the candidate is accepted when ``LLR' >= UPPER``,
otherwise rejected when ``LLR' <= LOWER``, otherwise ended at maximum
dwell when ``count' >= DWELL``. A candidate that ends produces one
verdict and its slot is freed. Otherwise the LLR word is written back
and the candidate stays active. The LLR word is written in every case.

6. Scheduling
=============

6.1 Slots
---------

The block holds up to 512 candidates in slots. Slot bit 8 selects the
bank (``rec_bank0`` and ``llr_bank0`` for slots 0 to 255). Intake takes
the lowest free slot that the pool's search shows. A candidate
becomes active at most ``LANES`` + 1 cycles after its transfer, once
its record and cleared LLR word are written. ``cand_ready`` is low
while every slot is in use, and a transfer then waits until a slot is
freed. Sections 6.1.1 to 6.1.6 give the cycles of intake, activation
and release exactly. Intake does not depend on the sample
stream, so a candidate offered while the stream is stopped is taken
into a slot and waits for the selection after the next marker.

A slot is freed when its candidate has ended and no lane or result
still holds it. A lane holds its service from the marker that starts
the service's epoch through the cycle in which the service's position
passes in the result chain (section 6.5), or until a marker cuts that
epoch if that comes first. This holds for a discarded service too. A
result is held from the selection of its service through cycle a+5,
in which its LLR word is written (a is the cycle of its admission,
section 6.5), or until it is void, discarded or dropped. The result of
a dropped service whose context was written is held through cycle 40
after the cutting marker, or through the cycle of the release event of
a further cut (section 6.1.5) if that comes first. Verdicts waiting
in the verdict queue or the output register are not held, so a low
``vrd_ready`` keeps no slot in use and does not delay an
initialization or an indirect write.

6.1.1 Candidate link
--------------------

The candidate link takes at most one candidate every five cycles.
Cycles are ``clk`` cycles numbered as in section 3.3, and the transfer
cycle ``t`` is the cycle in which ``cand_valid`` and ``cand_ready`` are
both high. A transfer writes the candidate word into an intake buffer
together with the slot that the pool offers in that cycle, and the
buffer is written to the slot's record word and LLR word in the cycles
after it. ``cand_ready`` does not depend on ``cand_valid`` or on the
sample stream.

``cand_ready`` is high in cycle c exactly when all of the following
hold:

1. ``INIT_BUSY`` was clear in cycle c-1 on the compute side
   (section 8.2). It is set from the assertion of a compute reset
   until the initialization that follows the reset has ended;
2. the last search of the pool complete by cycle c-1 found a free slot
   (section 6.1.2);
3. the candidate of the last transfer became active in cycle c-4 or
   earlier, and there has been no transfer since.

The link is therefore closed from the cycle after a transfer and opens
again in the fourth cycle after the candidate becomes active. With no port conflict a
candidate becomes active in cycle t+1 and the next transfer can come in
cycle t+5. ``cand_ready`` falls at the assertion of a compute reset,
without waiting for a ``clk`` edge, and condition 1 keeps it low until
the initialization after the reset has ended.

6.1.2 Slot taken
----------------

A slot is allocated at the end of the cycle in which its candidate
becomes active, and is free again at the end of the cycle in which it
is freed (section 6.1.5). Every cycle that changes the allocation
starts a search of the pool in two steps, one cycle each. A change in
cycle x starts a search that chooses the lowest group of 32 slots with
a free slot as the pool stands after cycle x, then the lowest free slot
of that group as the pool stands after cycle x+1. The search is
complete in cycle x+3, and its slot and its free flag are shown from
then until the next search is complete. After a compute reset the pool
shows slot 0 free until the first search is complete. A transfer takes
the slot shown in its own cycle.

Because the link is closed for four cycles after a candidate becomes
active, the changes near a transfer are releases only. After releases
in consecutive cycles the slot shown can be one that was freed only two
cycles before, or one that is no longer the lowest free slot. When all
512 slots are in use, ``cand_ready`` is low and an offer is held. After
the first release, in cycle f, the held offer is taken in cycle f+4
into the slot shown then, when conditions 1 and 3 of section 6.1.1
hold.

6.1.3 Activation and port conflicts
-----------------------------------

The intake requests the record write and the LLR clear (count and LLR
both 0) from cycle t+1. Each request is granted in the first cycle
from t+1 in which no unit of higher priority uses the same bank, where
the bank is bit 8 of the slot. The candidate becomes active (its
allocated and active bits are set) at the end of the activation cycle
``t_a``, in which the later of the two writes is done, so t_a = t+1
without a conflict. The active bit of an activation that meets an
ending verdict is written a few cycles later (section 18.1), which no
snapshot can see. The users of the two ports and their priority are given in
the following table.

==============  ============================================  ========  ==================================
Port            User                                          Priority  Cycles
==============  ============================================  ========  ==================================
Record bank     Loader, read of the record of lane j          1         r_j (section 6.1.4)
Record bank     Intake, record write                          2         From t+1 until granted
Record bank     Indirect access (section 8.3)                 3         Any cycle left free
LLR bank        Statistics unit, write of an admitted result  1         a+5 for a result admitted in a
LLR bank        Statistics unit, prefetch read of lane i      1         40+2+n after the marker
LLR bank        Intake, LLR clear                             2         From t+1 until granted
LLR bank        Indirect access (section 8.3)                 3         Any cycle left free
==============  ============================================  ========  ==================================

The prefetch reads one lane a cycle in ascending lane order, and n
counts the lanes before lane i that are read (n = 0 for the first).
The lanes read are those that started at the marker and are not
discarded, and no lane is read in an epoch that a stream restart makes
void (section 3.2). A cut before cycle 40 cancels the prefetch of the
epoch that it cuts, and a cut from cycle 40 on does not. The
statistics unit issues both kinds of request in one port, so at most
``LANES`` LLR cycles in a row are taken, and a candidate becomes active
at most ``LANES`` + 1 cycles after its transfer. The loader reads one record at a time, so it delays a record
write by one cycle at most.

6.1.4 Selection snapshot
------------------------

The snapshot of a selection is taken in its start cycle s and holds
every candidate that became active in cycle s-1 or earlier and whose
ending verdict was not written before cycle s. The verdict of a result
admitted in cycle a is written in cycle a+5, the cycle that ends with
its entry into the verdict queue (section 6.5), and a write in cycle s
leaves the candidate in the snapshot. A candidate that becomes active
in cycle s joins the next selection.

The start cycle s is cycle 40 after the marker. A marker that cuts an
epoch during the first pass of its search lets that pass run on
(section 6.6), and the selection of the epoch that the marker starts
then begins in the cycle after the last decision of that pass, if that
is later than its own cycle 40. ``HALT`` and the initialization are
still taken as they stand at cycle 40. If a further marker arrives in a
cycle from that cycle 40 up to and including the delayed start, the
delayed selection runs as a cut pass itself: it takes its snapshot and
moves the pointer at the end of its first pass, but loads no lane.

The search makes one decision every three cycles, the first in cycle
s+3. The decisions are listed in the following table.

=============================================  ==========================================================
Decision                                       Outcome
=============================================  ==========================================================
Next snapshot slot at or above the position    Taken if its served flag matches the pass (first pass:
                                               not served, second pass: served), otherwise skipped
No slot left in the segment                    The first segment wraps to slot 0 (when the pointer is not
                                               0), the second ends the pass
Slot 511 decided                               The wrap or the end of the pass is decided together with it
=============================================  ==========================================================

A search ends at the decision that takes its ``LANES``-th slot, at the
end of its second pass, or at the end of its first pass when it is a
cut pass. The second pass starts again at the pointer as it stood
when the selection began. A marker in
cycle m during the second pass ends the search in cycle m+1, and a
marker during the first pass makes it a cut pass. The j-th slot taken
(j = 0 for lane 0) is decided in cycle ``d_j``.

The loader reads the record of lane j in cycle

    r_0 = d_0 + 2,    r_j = max(d_j + 2, r_(j-1) + 26 + c_(j-1))

where c_j is the number of corrections of 1,023 chips that the chip
index of lane j needs. The loader forms
``u = (E+1) * 4092 * d + fraction * 2^22`` (section 4.2, as a signed
number), then ``h = (u >>> 32) + chip``, and adds or subtracts 1,023
until h lies in 0 to 1,022. c_j is 0, 1 or 2. The context of lane j is
written to the statistics unit in cycle r_j + 25 + c_j. A marker in
cycle m stops the loader, so no record is read after cycle m+1 and no
context is written from cycle m+1 on.

6.1.5 Slot release
------------------

A slot is freed in a cycle f, and is free from cycle f+1. Releases are
requested by the events of the following table, each in its cycle x,
and wait in the statistics unit until they are issued. One release is
issued per cycle, and a release issued in cycle y frees its slot in
cycle f = y+1. A request made in cycle x can be issued from cycle x+1,
so an unqueued release frees its slot in cycle x+2.

======================================================  ==================================================
Event in cycle x                                        Release requested for
======================================================  ==================================================
Verdict write (x = a+5) of a result that ends its       The slot of the result, when the candidate holds
candidate                                               no service of the next epoch loaded before x
Position of a discarded service passes in the result    The slot of the discarded service
chain
Deadline (cycle 33 after the marker), or the cycle      Every discarded service of the epoch whose results
after a cutting marker                                  are being processed, whose position has not passed,
                                                        and, for a cut from cycle 40 on, every discarded
                                                        service of the cut epoch
Cycle 40 after the marker                               Every discarded service that did not start at the
                                                        marker (the marker cut its epoch before cycle 800)
First cycle, from two cycles after a marker that cuts   Every discarded service of the cut epoch
its epoch before cycle 40, in which no result admitted
in the five cycles before is in flight
======================================================  ==================================================

A release waits in the entry of the lane that holds its service, which
is the result's lane for a verdict write and the discarded service's
lane otherwise. A request sets a flag of that entry, so the release of
each service is requested once. The deadline and the cutting marker act
on the epoch whose results are being processed, and the last event of
the table on the cut epoch that runs after it.

When the ending result's candidate holds a loaded service of the next
epoch, that service is discarded in cycle x instead, and its slot is
released by one of the later events. When no other release waits,
the slot of a result admitted in cycle a is thus freed in cycle a+7.
Otherwise it waits for the discarded service of the next epoch, which
passes in the result chain about one epoch later.

Waiting releases are issued in the following order:

1. releases held by the next-epoch entries, lowest lane first. These
   are the releases of a cut before cycle 40 and those moved at cycle
   40 (item 3). If the loader writes the context of a lane whose entry
   holds a waiting release, that release takes the issue of that cycle
   and the others wait;
2. then releases held by the current entries, lowest lane first;
3. at cycle 40 after the marker every release still waiting in a
   current entry moves to the next-epoch entry of its lane, keeping its
   slot.

6.1.6 Slots in use
------------------

``ACTIVE_COUNT`` counts allocated slots. It grows by one from the
cycle after a candidate becomes active and falls by one from the cycle
after a slot is freed. When both happen in one cycle it does not
change. A candidate whose ending verdict has been written stays in the
count until its slot is freed. An ``ACTIVE_COUNT`` read crosses to the
ring as row 22 of the interface specification gives.

6.2 Selection
-------------

Everything that epoch e+1 needs is prepared during epoch e. At cycle
40 after the marker of epoch e the scheduler takes a snapshot of the
active candidates and selects up to ``LANES`` of them for epoch e+1, in
two passes over the slots in ascending order from the round-robin
pointer, wrapping at 512:

1. active candidates that are not served in epoch e;
2. then, if lanes remain, active candidates that are served in
   epoch e.

The pointer then moves to the slot after the last one taken in the
first pass (unchanged if the first pass took none). It is 0 after a
compute reset. Lanes are filled in index order, lane 0 first. No
selection is made while ``HALT`` is set, while a noise-floor
initialization is pending or running, or for an epoch cut short before
cycle 40. ``HALT`` and a pending initialization are taken as they
stand at cycle 40. A selection made then is completed and its
services are loaded and run, and a ``HALT`` or an initialization
request that arrives later waits for them (section 8.2). Every other
epoch that reaches cycle 40 has its selection, and the pointer moves
with it, even where a marker cuts the epoch before the search has
ended (section 6.6).

The search reads the snapshot one slot after another and normally
begins at cycle 40. It visits each active slot in three cycles, and
its first pass visits at most 2 x ``LANES`` + 1 slots (the served ones
it skips, those it takes and the wrap), so the first pass ends at most
6 x ``LANES`` + 3 cycles after cycle 40. At six lanes the longest first
pass makes 13 decisions, the first in cycle s+3 and the last in cycle
s+39.

When a marker cuts an epoch during the first pass of its search, the
search runs on to the end of that pass without loading a lane, keeps
the served flags of the cut epoch until then, and moves the pointer
at its end. The selection of the epoch started by that marker is
still decided at its cycle 40 (``HALT`` and initialization), but the
search and the snapshot register are busy until that pass ends, so
its snapshot is taken and its search begins in the cycle after, at
cycle ``L`` of the new epoch at the latest, where

    L = 6 x LANES + 4

for a cut at cycle 40. If the new epoch is cut in turn before its own
first pass has ended, the selection after it waits in the same way
and can begin later than cycle ``L``.

At six lanes L is 40. A cut at k = 40 starts the old search in cycle 0
of the new epoch, its last decision falls in cycle 39, and the new
selection starts at its own cycle 40, so a selection is never delayed
by a cut first pass. The delayed start (``start_pending``,
``launch_cut``, ``u_pending_gate`` and the launch branch of
``cut_pass`` in the selector) is kept for 7 to 12 lanes and is not
exercised at six lanes (review R9-2). The cases that reach it are
played in a bench build at eight lanes, where L is 52
(``make bench-lanes``).

A service of epoch e+1 that was selected while the same candidate was
served in epoch e is discarded if the service of epoch e ends the
candidate. A discarded service produces no verdict, no write and no
void count, also in an epoch that a stream restart makes void. A void,
discarded or dropped service updates no noise floor. A candidate counts
as served in an epoch when a lane holds it in that epoch, even where a
stream restart makes the epoch void. A dropped service (section 6.6) is
held by no lane, and its result is held as section 6.1 gives.

6.3 Loading
-----------

The loader reads each selected record, computes ``d`` and ``p(E+1)``
and sends the context to its lane, which slews its own shadow G1 and
G2 registers from all ones by ``n`` chips, four chips a cycle. Every
context is complete by cycle 800 after the marker of epoch e, so every
selected service starts at the next marker, unless that marker cuts
epoch e before cycle 800 (section 6.6).

6.4 Epoch schedule
------------------

The following table gives the work done in epoch e+1 for the results
of epoch e.

=============================  ====================================================================
Cycle                          Work
=============================  ====================================================================
t_c + 7 onwards                Results of epoch e enter the statistics unit, nearest lane first
up to 32 after marker e+1      Last cycle in which a result of epoch e is admitted
33 after marker e+1            Every result of epoch e not yet admitted is void and counted
40 + 2 + n after marker e+1    Prefetch reads of LLR words and noise floors for epoch e+1 (section 6.1.3)
40 after marker e+1            Selection for epoch e+2 starts (later after some cuts, section 6.2)
800 after marker e+1           Contexts for epoch e+2 complete
=============================  ====================================================================

The deadline at cycle 32 leaves the writes of every admitted result
done before the prefetch reads the same words from cycle 42.

6.5 Processing order and admission
----------------------------------

The result chain presents the lanes from lane ``LANES``-1 down to lane
0, one position a cycle, starting at cycle t_c+7. A position of a lane
that had no service, whose service was discarded, or whose epoch is
void (after a stream restart) passes in one cycle without a queue
entry, and a void service is counted then. Every void service is
counted exactly once, so a service whose position a deadline or a cut
voids before it has passed is counted at that time and not again.
``VOID_COUNT`` grows by one a cycle, from the deadline or the cut, or
from the release event of an epoch cut before cycle 40, so a read can
see part of the voids of one event. A lane with a service is admitted
in a cycle only when the verdict queue can take a verdict:

    held + in_flight < LANES

where ``held`` counts verdicts in the queue and the output register
during the cycle (a verdict leaving in that cycle still counts, so its
place is free from the next cycle), and ``in_flight`` counts the
results admitted in the five cycles before. Otherwise the chain holds. Every admitted result counts as in
flight, whether or not it ends its candidate. An admitted result's
verdict is written to the queue 6 cycles after admission, and appears
on ``vrd_valid`` in the same cycle if the queue and the output register
are empty (latency 13 cycles from t_c for lane ``LANES``-1).

6.6 Epochs cut short
--------------------

Here a marker in cycle k after the marker of epoch e+1 cuts that epoch
(k counts ``clk`` cycles, so k = 1 is the cycle right after the marker,
whether or not it carries a group). The cutting marker starts epoch e+2
like any other marker: ``E`` counts on, and a configuration or a stream
restart applies to it as for any marker (section 8.1). Every service of
epoch e+1 is void and counted in ``VOID_COUNT``, except a service
discarded by a result of epoch e, which is not counted. A cut drops no
group and leaves ``DROP_COUNT`` unchanged.

The rest of the outcome depends on k, as the following table shows.

============  ===============================================  ====================================  ======================
k             Results of epoch e                               Selection in epoch e+1                Services of epoch e+2
============  ===============================================  ====================================  ======================
1 to 32       Admitted in cycle k or earlier as in section     None                                  None
              6.5. Every result not admitted by then is void
              and counted
33 to 39      Admitted or void by the deadline                 None                                  None
40 to 799     Admitted or void by the deadline                 Made, and the pointer moves. Every    None
                                                               candidate taken is dropped
800 or later  Admitted or void by the deadline                 Made, and the pointer moves           Every one selected
============  ===============================================  ====================================  ======================

The selection of a cut epoch is the one of section 6.2, taken from the
snapshot at cycle 40, and the pointer moves as its complete first pass
decides, even where the marker arrives during the search. A marker
that arrives during that first pass delays the search of the epoch
that it starts (section 6.2). A dropped
service produces no verdict, no write, no void count and no
noise-floor update. Its candidate stays active with its LLR word
unchanged and is not served in epoch e+2. A cut before cycle 800 thus
starts epoch e+2 with no services, whichever contexts were complete,
because the completion of each one depends on its code phase and on
SRAM port timing, which the host cannot see.

Results of epoch e admitted in cycle k or earlier are processed in full: their
verdicts leave, and their LLR words and noise floors are written. Such
a result can end a candidate that holds a service of epoch e+1, and
that service is then discarded and not counted. An epoch that a marker
started by cutting has no results of the epoch before it, because a
cut epoch never closes.

The following cases follow from the same rules.

* With ``HALT`` set, or a noise-floor initialization pending or running,
  at cycle 40, no selection is made, so epoch e+2 has no services for
  any k and the pointer stays. A cut neither starts nor stops an
  initialization, which waits as usual until no lane is running or
  loaded and no result is held.
* With a stream restart armed, the cutting marker starts epoch 0, which
  is void (section 3.2). For k of 800 or more its services are void and
  each is counted once, as section 6.5 gives.
* Markers close together, such as three markers in consecutive
  groups, cut each epoch in turn. A marker that cuts an epoch begun by
  a cut before cycle 800 finds no services and no results before it,
  so it changes no count.
* The first marker after a compute reset starts epoch 0 with no
  services, and groups taken before it are dropped. No selection is
  made before the initialization that follows the reset has ended
  (section 8.2).

7. Verdicts
===========

A verdict is one 64-bit word on ``vrd_data``, transferred in a cycle in
which ``vrd_valid`` and ``vrd_ready`` are both high. Verdicts leave in
processing order.

=========  =====  ==========================================
Bits       Width  Field
=========  =====  ==========================================
63:52      12     Host tag
51:50      2      Outcome: 1 accept, 2 reject, 3 maximum dwell
49:48      2      Zero
47:32      16     Epoch count after the update
31:0       32     LLR after the update
=========  =====  ==========================================

The verdict latency of an epoch is the number of cycles from t_c to the
cycle in which the epoch's first verdict is on ``vrd_valid``. It is at
most 12 + ``LANES`` cycles when ``vrd_ready`` is high, which meets the
limit of 26 cycles at every allowed lane count. At six lanes it is 18
cycles, which the bench measures (``FIGURE verdict_latency`` of
``make bench``).

8. Configuration and register ring
==================================

8.1 Configuration
-----------------

Configuration registers are written over the register ring (ring clock)
and reach the compute clock by a configuration transfer, a four-phase
handshake with the data held stable while the request is up. A transfer
starts after every write to a configuration register or ``COMMAND``,
after a ring reset (with the defaults), and after a compute reset (with
the ring registers as they are). The cycle in which a transfer takes
effect, and the markers and selections that it reaches, are given in
the interface specification, section 3.1. Every step of a service (its
context, noise code, Y, shift, K1, thresholds and dwell limit) uses the
configuration in force at the marker that started its epoch, even where
the work ends in the next epoch. ``HALT`` and the commands act from the
cycle in which the transfer takes effect.

The cycle in which a transfer takes effect moves with the phase of the
two clocks and cannot be seen at the ports, so the interface
specification (section 3.2) lists the allowed outcomes of a write near
a marker or a selection. Each command bit is carried by one transfer
only. Commands written before a transfer starts are merged into it, and
commands written while a transfer is under way are carried by the next
one, so ``RESTART`` written twice before one marker restarts the count
once. A command that meets a compute reset acts as row 32 of the
interface specification, section 3.2 gives. A ring reset discards
commands not yet sent, and a command whose transfer a ring reset
interrupts either takes effect in full or has none.

8.2 Commands
------------

``COMMAND.RESTART`` restarts the stream epoch count (section 3.2).
``COMMAND.NF_INIT`` writes ``NF_START`` into all 256 noise-floor
entries. The same initialization runs once after the first
configuration transfer that follows a compute reset, so it uses the
ring's value and not a default. An initialization first stops new
selections and waits until the block is quiet (section 8.3), then takes
256 cycles. ``cand_ready`` is low from the request until it ends. If
the stream stops inside an epoch, its lanes keep running and the
initialization stays pending. A request that arrives while an
initialization is pending or running restarts it from the first entry
with the ``NF_START`` value that came with the later request.

8.3 Indirect SRAM access
------------------------

One indirect access at a time reaches any SRAM word over the ring.
Reads are served in free port cycles at any time. A write is accepted
only while ``HALT`` is in force and the block is quiet, which means
that no lane is running or loaded, no result is held and no selection
or loading runs. ``STATUS.IDLE`` shows the same condition. Otherwise
the write is refused and ``MEM_STATUS.REFUSED`` is set. The SRAM ports
are shared with this priority: statistics unit, loader, intake, ring.
The noise-floor initialization also comes before the ring, so a
noise-floor access waits while it runs.

A write to the record or LLR word of a slot in use changes that
candidate. The active and allocated bits are kept in flops and are not
touched, and the next selection, load and prefetch read the written
words. ``MEM_RDATA_LO`` and ``MEM_RDATA_HI`` are loaded only when a read
succeeds, so they keep the data of the last successful read through a
write or a refused access. They are 0 after a ring reset.

9. Clocks, resets and test
==========================

9.1 Clocks
----------

=============  ========  =================================================
Clock          Period    Domain
=============  ========  =================================================
``clk``        7.30 ns   Whole datapath, scheduler, SRAMs
``ring_clk``   50 ns     Register-ring slave, asynchronous to ``clk``
=============  ========  =================================================

Clock gating is described in section 9.4.

9.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each
passes a two-stage synchronizer of its own domain. The minimum length
of each is given in the following table.

================  ===========================  =====================================================
Reset             Minimum length               Reason
================  ===========================  =====================================================
``rst_n``         4 ``clk`` cycles             Two synchronizer stages and the crossing flops. The
                                               request for the configuration is held until served
``ring_rst_n``    4 ``ring_clk`` cycles        Two synchronizer stages and the crossing flops
================  ===========================  =====================================================

The first ring frame after ``ring_rst_n`` rises may enter no earlier
than 4 ``ring_clk`` cycles later (the ring quiet time). Frames during
the reset and the quiet time are dropped.

A compute reset alone clears the lanes, scheduler, slot pool, queue and
statistics unit. The ring registers keep their values and are
transferred again, and the noise-floor initialization runs again before
``cand_ready`` rises. A ring reset alone returns the ring registers to
their defaults, drops any frame in the slave, and sends the defaults to
the compute side. Each side of every handshake returns to idle on its
own reset, and the crossing's data registers have no reset, so a reset
of one side never changes data that the other side may be sampling.
The ring side's synchronizers can still show the compute side's
request or acknowledge for two ring cycles after a compute reset, so
the compute side starts no status snapshot and takes no indirect
access until 24 ``clk`` cycles after the reset (three ring periods at
6.25 ns), and takes an access from cycle 28 at the earliest; an access
that reaches it earlier is taken, and decided as row 13 of the
interface specification gives, in cycle 28.
The interface specification, section 3.2 (rows 31 to 33) lists the
outcomes of a request that a reset meets. No port accepts a transfer
while the logic behind it is in reset. Each reset is asserted
asynchronously, so ``cand_ready`` and ``vrd_valid`` fall at the
assertion of ``rst_n`` and ``ring_out_valid`` at that of
``ring_rst_n``, and each stays low while its reset lasts.

9.3 Test
--------

In ``test_mode`` a clock-mux wrapper feeds ``clk`` to the ring domain,
the reset synchronizers are bypassed, and SRAM enables are held off.
Every flop is a scan flop, in eight balanced chains from ``scan_in`` to
``scan_out``, shifted on ``clk`` with ``scan_en`` high. Clock gates are
``sg13g2_slgcp_1`` with ``scan_en`` on the test enable.

9.4 Clock gating
----------------

Every register of ``clk`` is clocked through a clock gate, apart from
an always-running group that the stream, the candidate link and the
ring need in every cycle. The gates form two levels below the clock
trunk. The first level is one gate for each lane, one for the
statistics unit, one for the scheduler's selection, loading and slot
pool, one for the verdict queue and one in each SRAM wrapper. The
second level is the units' own gates (the lane's input, mix, sum,
result chain, NCO, context and accumulator gates, the statistics
unit's stage and per-lane gates, and the scheduler's selector, loader
and pool gates). Each gate is a ``sg13g2_slgcp_1`` with ``scan_en`` on
its test enable, so scan shift clocks every register.

A gate is enabled in every cycle at whose end a register behind it
can change. The enable is formed in that same cycle, from the
registers of the unit and the event signals that reach it, so a gate
opens for the edge at which the first register behind it changes and
needs no earlier warning. A first-level gate's enable covers the
enables of the gates below it and the change condition of each
register that it clocks directly. A second-level gate must never be
enabled while the gate above it is off, and no register behind a
first-level gate may have a next state different from its state while
that gate is off. The RTL reports both cases in simulation, except
while ``scan_en`` is high. Every register behind a gate that has a
reset value is cleared asynchronously by its reset, so a reset needs
no open gate. Only the data registers of the ring crossings have no
reset, and they stay in the always-running group.

The gates of the clock network are listed in the following table,
with the signals and registers that form each enable and the number
of gates and registers that each clocks directly at ``LANES`` = 6.

=================  =====  ==================================================  ============================================
Gate               Level  Enable                                              Sinks
=================  =====  ==================================================  ============================================
Lane gate (6)      1      ``ctx_load``, ``shadow_loaded``, ``lane_running``,  12 gates, 15 registers
                          ``lane_active``, marker or close on the sample
                          bus, ``chain_shift``, the eleven stage flags
Statistics gate    1      ``epoch_marker``, ``epoch_close``, transfer         41 gates, 94 registers
                          (``marker_cycle`` = 40), ``svc_load``, ``state``
                          closing or processing, ``cut_pending``, the five
                          stage valid bits, ``prefetch_pending``, the three
                          prefetch valid bits, ``prefetch_done``,
                          ``next_release``, ``current_release``,
                          ``slot_release``, ``llr_request``, ``nf_request``,
                          ``void_increment``
Scheduler gate     1      ``epoch_marker``, ``epoch_started``,                56 gates, 85 registers
                          ``marker_cycle`` = 40, ``start_pending``,
                          ``selecting``, ``loading``, the intake's
                          ``record_request`` and ``clear_request``,
                          ``candidate_end``, ``slot_release``, the pool's
                          ``changed``, ``changed_delayed`` and
                          ``occupy_pending``,
                          ``config_update``, ``config_nf_init``,
                          ``init_state`` waiting or running,
                          ``mem_request``, ``ring_state`` not idle, a bank
                          bit still moving through ``llr_bank_delay`` or
                          ``record_bank_delay``, ``void_increment``,
                          ``group_dropped``
Queue gate         1      ``write``, ``vrd_valid``                            5 entry gates and the output gate, 17
                                                                              registers
SRAM gate (5)      1      Macro enable (``enable`` and not ``test_mode``),    The macro's ``A_CLK``, the capture gate,
                          ``read_pending``                                    ``read_pending``
Unit gates         2      As in each unit                                     The unit's registers
=================  =====  ==================================================  ============================================

The scheduler gate takes the bare cycle-40 compare rather than the
selection start, so it also opens for one cycle when the block is
halted or initializing. The queue gate needs no term for a taken
verdict, because an entry is only held while ``vrd_valid`` is high.

The statistics gate clocks 11 + 5 x ``LANES`` gates and
11 x ``LANES`` + clog2(``LANES``) + 25 registers, and the scheduler
gate ``LANES`` + 50 gates. At eight lanes the statistics gate clocks 51
gates and 116 registers, the scheduler gate 58 gates and 87 registers,
and the queue gate 7 entry gates.

The always-running group at ``LANES`` = 6 is given in the following
table. In all it holds 67 registers and 29 gates (70 and 30 at eight
lanes). The broadcast holds 3 x ceil(``LANES`` / 2) registers and one
gate for each lane pair.

==========================================  =========  =====
Part                                        Registers  Gates
==========================================  =========  =====
Sample port                                 5          2
Sample broadcast                            9          3
Epoch timer                                 1          3
Candidate link and intake buffer            5          1
Ring crossings, compute side                43         20
Reset synchronizers of both clocks          4          0
==========================================  =========  =====

The ring registers run on ``ring_clk`` and keep their own gates.

The clock budgets were set from the release 1.2 layout at the slow
corner and are given in the following table, with the release 2.0
layout's figures beside them (run 27). Arrival is the clock's
propagated latency from the ``clk`` port, and each budget is taken at
the extreme of its range, not at the mean.

=========================================  ========  ==============  ===================================================
Quantity                                   Budget    Release 2.0     Basis of the budget
=========================================  ========  ==============  ===================================================
Trunk to a first-level gate                0.91 ns   0.93 to 1.07    Earliest release 1.2 gate on the trunk
First-level gate to a second-level gate    0.67 ns   1.84 mean       Lane gate to the lane's gates, 1.62 ns mean arrival
Second-level gate to its registers         0.65 ns   2.68 mean       Lane registers, 2.27 ns mean arrival
Register arrival, gated                    2.49 ns   2.41 to 2.99    Latest gated register of release 1.2
First-level enable, required               7.81 ns   7.83            7.30 + 0.91 - 0.22 uncertainty - 0.18 latch setup
Enable path from a gated register          4.94 ns   4.46            7.81 - 2.49 arrival - 0.38 clock to output
Always-running group to gated registers    0.5 ns    see runs        Largest arrival difference at the slow corner
=========================================  ========  ==============  ===================================================

The release 2.0 tree is deeper below the gates, so its gated
registers see the clock about 0.4 ns later than release 1.2's, and a
first-level enable launched by the latest of them has 4.46 ns. The
first-level enables met setup by 1.41 ns or more at the slow corner.
The SRAM clock pins hang on their own gates and see the clock 1.23 to
1.33 ns after the port, about 1.4 ns before the gated registers' mean,
which gives the read path that time and takes it from the address and
write data paths.

A first-level enable formed from a second-level one has 0.67 ns less
than that enable, so first-level enables are formed from registers and
events, not from the enables below them. The balancing pads that keep
a gate's subtree in step with the others are placed below the gate,
on its output, so they stop with it. The always-running registers
hang on a tree of their own, padded once at its root to the gated
registers' mean arrival, so the trunk carries no pads. Paths between the always-running group and the
gated registers take the hold cells of up to 0.5 ns of skew, with 5%
of derate on the branches that they do not share, which is one or two
delay cells a path. The layout's figures are recorded with the runs.

10. Memories
============

Five single-port SRAMs are used, each behind a wrapper that registers
the read data next to the macro. The macros give read data about
5.2 ns after the clock at the slow corner, so no logic follows the
macro output before that register and the read latency is two cycles.
BIST inputs are tied off, the bit mask is all ones and ``A_DLY`` is
tied to 1. The instances are listed in the following table.

==============  ===================================  ===============  ===============================================
Instance        Macro                                Size (um)        Contents
==============  ===================================  ===============  ===============================================
``rec_bank0``   RM_IHPSG13_1P_256x64_c2_bm_bist      784.48 x 118.78  Candidate words of slots 0 to 255
``rec_bank1``   RM_IHPSG13_1P_256x64_c2_bm_bist      784.48 x 118.78  Candidate words of slots 256 to 511
``llr_bank0``   RM_IHPSG13_1P_256x48_c2_bm_bist      596.48 x 118.78  LLR word {count[15:0], LLR[31:0]} of slots 0 to 255
``llr_bank1``   RM_IHPSG13_1P_256x48_c2_bm_bist      596.48 x 118.78  LLR word of slots 256 to 511
``nf_ram``      RM_IHPSG13_1P_256x32_c2_bm_bist      416.64 x 118.78  Noise floor per entry {PRN mod 32, band}
==============  ===================================  ===============  ===============================================

11. Floorplan
=============

The data flow runs west to east and the floorplan follows it. The
die and the core are rectangles 1.5 times as wide as they are tall,
and the core is sized for 52% utilization, where utilization is standard-cell and macro area over
core area, measured after placement with scan flops and before the
clock tree. The macros take 377,550 um2.

The regions are given in the following table.

==========================================  ====================================================================
Region                                      Contents
==========================================  ====================================================================
North edge, 100 um from the west corner     ``rec_bank0``, orientation N, pins facing south
South edge, 100 um from the west corner     ``rec_bank1``, orientation FS, pins facing north
North edge, 100 um from the east corner     ``llr_bank0``, orientation N
South edge, 100 um from the east corner     ``llr_bank1``, orientation FS
East edge, middle                           ``nf_ram``, orientation N (Metal5 stripes cross its Metal4 bars)
West strip of the middle band               Sample port, intake, scheduler, loader, ring slave at its north end
Middle band                                 Lanes in pairs from west to east, result chain running east
East of the lanes                           Statistics unit around the west and south sides of ``nf_ram``
East edge, north of ``nf_ram``              Verdict queue and output registers
==========================================  ====================================================================

Macros have 40 um halos. Signals use Metal1 to Metal5. The grid has
Metal1 rails, horizontal Metal5 stripes that also cross the SRAMs'
Metal4 supply pins, and vertical TopMetal1 stripes that are the block's
supply pins. TopMetal2 is not used. The ring pins use the free corners
of the north edge, and the clock, reset and scan pins the gap between
``rec_bank1`` and ``llr_bank1`` on the south edge.

11.1 Spare cells
----------------

From release 2.1 the standard-cell area holds clusters of spare cells,
so that a fix after tape-out changes the metal layers alone. A cluster
stands at each point of a regular grid that lies outside every macro
and its halo, and every placed cell must lie within 150 um of a
cluster centre.

``make outline`` derives the grid with the outline (section 13.1), and
``make spare-grid`` derives it on the flow's own floorplan, by the
same rule. The first and last columns stand in the middle
of the channels between the core's west and east edges and the halos
of ``rec_bank0``, ``rec_bank1``, ``llr_bank0`` and ``llr_bank1``. The
first and last rows stand in the middle of the bands between the
core's south and north edges and the halos of the macros on those
edges. Columns or rows, whichever have the larger pitch, are then
added until no point of the standard-cell area, sampled every 10 um,
lies farther than 130 um from a point that holds a cluster. A cluster
centre may lie up to 20 um from its point after legalization, so a
cell within 130 um of a point is within 150 um of its cluster.

Release 2.1's grid has 14 columns by 9 rows, whose first point is 47.0
um east and 92.0 um north of the die's south-west corner, at a pitch
of 162.0 um west to east and 160.5 um south to north, and 105 of its
126 points hold a cluster. It was set by hand before the rule above,
which gives the same size and count on its floorplan, with the first
point at 47.20, 90.73 um and a pitch of 161.99 by 160.65 um.

Each cluster holds the cells of the following table, 14 in all. The
release 4.0 block holds 96 clusters, 1,344 cells, which ``make
outline`` estimates at 2.92% of the placed cells. The mix follows
the cells that the design uses most and those that the ECOs of
releases 1.1 and 1.2 added: of the 492 logic cells of their cones,
counted in release 1.2's ECO layout, 76 were inverters, 61 NAND2, 49
OAI21, 47 XNOR2, 43 NOR2, 38 AOI22, 35 XOR2, 28 NOR4 and 17 AOI21, and
release 1.1 added six registers with reset. In the
release 2.0 layout the most used logic cells are the AOI22, the
inverter, the NAND2, the XNOR2, the OAI21, the NOR2, the XOR2 and the
AOI21. The spare flop is the design's register cell, with reset and
one output, in its plain form: the layout's flops are its scan twin.

=============  ====================  =====  ===========================================
Kind           Cell                  Count  Use
=============  ====================  =====  ===========================================
Flop           ``sg13g2_dfrbpq_1``   1      A register with asynchronous reset
Inverter       ``sg13g2_inv_1``      2      Polarity, and the revision's second form
NAND2          ``sg13g2_nand2_1``    2      Gating and decode terms
NOR2           ``sg13g2_nor2_1``     1      Gating and decode terms
AOI21          ``sg13g2_a21oi_1``    1      Select and hold terms
OAI21          ``sg13g2_o21ai_1``    1      Select and hold terms
MUX2           ``sg13g2_mux2_1``     1      A new select of a register's input
XOR2           ``sg13g2_xor2_1``     1      Compare and count terms
Buffer         ``sg13g2_buf_2``      1      A longer wire or a delay
Tie low        ``sg13g2_tielo``      2      Inputs of the unused spares
Tie high       ``sg13g2_tiehi``      1      Inputs of the unused spares
=============  ====================  =====  ===========================================

The spares are created after global placement, in three rows round
their grid point, and are legalized with the other cells. Every input
of an unused spare is tied to one of its cluster's own tie cells, at
most eight inputs to a tie, and its outputs are open, so it switches
never and loads nothing. The spare flop's clock, data and reset pins
are tied low: it loads no clock tree, stays in reset and is in no scan
chain. Spares, their ties and tie nets are kept through every repair.
A metal-only change takes a spare into the logic by breaking its
inputs from the ties, joining them and its output to the nets of the
change, and routing those nets again, with no cell added, moved or
resized.

The revision's eight tie cells (Sequential Verifier: Interface,
section 2.3) keep the names that synthesis gives them, and a tie cell
of the other level stands next to each in the same row. Both are fixed
where the placer put the bit's tie, before legalization.

12. Size and lane count
=======================

The lane count is set by one rule: it is the count nearest the
requirements' size of about 32,000 standard cells, provided that its
two-lane power meets 40% of full load. The requirements accept 6 to 12
lanes with throughput in proportion. Release 4.0 builds the block with
``LANES`` = 6, so it completes six candidate-epochs every 1,023 cycles.

At the first synthesis the rule already gave six lanes, and ``LANES``
stayed at 8 only because a trial placement at six lanes missed the
two-lane ratio (the first synthesis below). Release 3.0 removed that
reason. Its RTL synthesizes to 39,947 cells at six lanes against
47,402 at eight, and a trial placement at six lanes gave 37.0%
(section 18.4). Release 4.0 therefore sets ``LANES`` = 6 (section 19).

The present count is that of the 6-lane netlist (``make synth`` at
``LANES`` = 6, commit ``e177d39`` onward). The following table gives it
by unit against the plan's estimates at six lanes, with the reason for
each difference.

=====================  ======  ======  ==============================================================
Unit                   Plan    Cells   Reason
=====================  ======  ======  ==============================================================
Lanes (6)              15,000  17,952  Each lane (2,992 cells) holds the prompt and noise
                                       accumulator pairs (24-bit words held in 17 bits), the carrier
                                       and code NCOs, the Gold generator with the shadow registers
                                       slewed for the next service, and the result chain, every
                                       register a scan flop
Statistics unit        6,500   9,417   Two epochs of per-lane registers with their Y values and
                                       noise floors, the squarers of the power stage and the 16 x 32
                                       multiplier in two registered halves
Dwell scheduler        3,500   9,178   The 512 slots held three times in flops (allocated, active and
                                       the selection snapshot), the free-slot and snapshot searches
                                       and the loader's phase arithmetic
Verdict queue          700     805     Five 64-bit entries and the output register, each behind a
                                       gate of its own
Register-ring slave    2,000   1,885   Below the plan
Sample port            200     81      Below the plan
Broadcast              400     66      One register for each of the three lane pairs
SRAM wrappers          300     424     The read register beside each of the five macros, with its
                                       clock and capture gates
Top level and resets           139     The decoder of the noise taps shared by every lane, the reset
                                       synchronizers and the ring clock mux
Total                  28,600  39,947
=====================  ======  ======  ==============================================================

The plan's estimates add up to 28,600 cells at six lanes, below the
requirements' 32,000, and the block has 39,947. The units that hold
the most state are far over their estimates, while the ring slave,
the sample port and the broadcast are below theirs.

The first synthesis of the full RTL at ``LANES`` = 8 (slow corner,
7.30 ns, before scan) gave the cell counts in the following table. It
is kept as the record of the first lane-count decision, with the
plan's estimates at eight lanes for comparison.

=====================  ========  ==========  ==================
Unit                   Cells     Plan        Area (um2)
=====================  ========  ==========  ==================
Lane (each of 8)       3,766     2,500       63,133
Statistics unit        11,041    6,500       185,842
Dwell scheduler        11,926    3,500       213,490
Verdict queue          1,019     700         31,144
Register-ring slave    1,865     2,000       62,457
Sample port            81        200         2,030
Broadcast              88        400         3,905
SRAM wrappers          414       300         (macros 377,550)
Top level and resets   244                   1,852
Total                  56,806    33,500      1,397,337
=====================  ========  ==========  ==================

At 56,806 cells the block was over the requirements' 32,000 at every
allowed lane count. ``LANES`` = 6 came nearest (about 49,300 cells),
but the trial placement at six lanes gave 40.3% (placed layout,
typical corner, no clock tree), against 31.8% at eight lanes measured
the same way, so ``LANES`` stayed at 8 until release 4.0.

12.1 Cells and area by kind
---------------------------

Release 3.0 recovers area in the lanes, the statistics unit and the
dwell scheduler. Its base is the synthesis of the release 2.1 RTL
(``make synth`` at commit ``95cf861``, 56,895 cells), divided by kind
of logic with ``make unit-kinds``. The target writes
``build/flow/synth/unit_kinds.txt`` and fails unless the kinds of every
unit add up exactly to the unit's cells and area in ``unit_cells.txt``.
The same target on the release 3.0 RTL gives the figures to compare.

Flops, clock gates, tie cells and macros are counted by cell type.
Every other cell is given a kind by the registers and pins that its
output reaches, the registers that its inputs depend on and its place
between XOR cells, as the following table gives.

=======================  ==========================================================================
Kind                     Cells counted
=======================  ==========================================================================
Flops                    Every register cell
Enable and reset logic   Logic that drives only clock-gate enables or reset pins, and the hold, set
                         and clear logic of a register bit that takes the bit's own output
Multiplexers             AOI22, AOI221 and MUX2 cells outside the adders, and the trees and select
                         logic that serve only them
Adders and comparators   XOR and XNOR cells, the carry and compare logic between them, and the
                         operand logic that feeds only them (the multipliers' partial products)
Slot search              Logic that reaches only the registers of the pool's free-slot and
                         snapshot searches and of the selector's walk (section 6.2)
Tables                   Logic of the C/A code state alone (Gold generators, PRN taps, noise-code
                         taps), decoders and tie cells. A decoder depends on at most five bits of
                         one register, or is one of eight or more cells on the same inputs of at
                         most 12 bits.
Clock gates              Clock gate cells, the ring clock mux and the scan-enable buffers of the
                         gates
Control and other logic  Cells that fit no other kind, such as state machines, valid and event
                         logic, and logic whose loads are of several kinds
Buffers and inverters    Buffers and inverters whose loads are of several kinds, or that pass a
                         register or port straight on to registers, macros or ports
SRAM macros              The five macros
=======================  ==========================================================================

A cell is placed by the first rule that fits, in this order: the
enable and reset nets, the slot search, the code tables, the hold
logic of one bit, the adders, the decoders and the multiplexers. A
cell that fits none of them takes the kind of the cells that it drives
where these agree, and is control logic otherwise. Buffers and
inverters take the kind of their loads, or of their driver where they
only feed register, macro or port pins. The search and code registers
are named by their RTL names in the target's script, which fails when
one of them no longer exists. Only the cells and area of each unit are
measured. The split of logic that serves several kinds is an
attribution by these rules, and a few percent of a unit can move
between neighbouring kinds (an accumulator's clear, for example, is
counted with its adder).

The cells of each kind at ``LANES`` = 8 are given in the following
table. Other units are the register-ring slave, the verdict queue, the
sample port, the broadcast, the SRAM wrappers and the top level.

=======================  ======  ==========  ==========  =========  ======  ======
Kind                     Lane    Lanes (8)   Statistics  Scheduler  Other   Block
=======================  ======  ==========  ==========  =========  ======  ======
Flops                    660     5,280       2,008       2,637      2,034   11,959
Enable and reset logic   57      456         607         3,258      124     4,445
Multiplexers             946     7,568       2,619       1,191      858     12,236
Adders and comparators   1,452   11,616      4,627       1,287      29      17,559
Slot search              0       0           0           2,287      0       2,287
Tables                   295     2,360       71          290        122     2,843
Clock gates              15      120         52          76         69      317
Control and other logic  184     1,472       577         565        118     2,732
Buffers and inverters    153     1,224       536         379        373     2,512
SRAM macros              0       0           0           0          5       5
Total                    3,762   30,096      11,097      11,970     3,732   56,895
=======================  ======  ==========  ==========  =========  ======  ======

The area of each kind (um2, from the kit's slow-corner Liberty areas)
is given in the following table.

=======================  ======  ==========  ==========  =========  =======  =========
Kind                     Lane    Lanes (8)   Statistics  Scheduler  Other    Block
=======================  ======  ==========  ==========  =========  =======  =========
Flops                    32,510  260,083     98,390      129,185    99,643   587,301
Enable and reset logic   504     4,034       5,547       26,379     978      36,938
Multiplexers             8,737   69,896      25,624      10,584     8,719    114,823
Adders and comparators   15,456  123,651     46,289      13,490     372      183,802
Slot search              0       0           0           22,441     0        22,441
Tables                   2,934   23,474      675         2,453      1,021    27,624
Clock gates              412     3,295       1,424       2,096      1,517    8,332
Control and other logic  1,562   12,498      4,953       4,883      1,032    23,366
Buffers and inverters    1,003   8,027       3,395       2,602      2,482    16,506
SRAM macros              0       0           0           0          377,549  377,549
Total                    63,120  504,958     186,297     214,112    493,314  1,398,682
=======================  ======  ==========  ==========  =========  =======  =========

Flops take 52% of the lane's area, 53% of the statistics unit's and
60% of the scheduler's, where 1,536 of the 2,637 flops are the slot
bits (allocated, active and snapshot). In the lane and the statistics
unit the adders come next (24% and 25%), then the multiplexers (14%
each). Section 19.2 gives the kinds at six lanes.

13. RTL freeze and outline
==========================

The RTL is frozen at commit ``edef809``. Every later RTL change needs a
reason from a report, a review finding or a failing test. The outline
is derived from the frozen netlist as the following table shows, and
is then fixed in the flow's settings.

===========================================  ==================
Quantity                                     Value
===========================================  ==================
Standard-cell area with scan flops (um2)     1,192,473
Growth in placement                          4.5%
Macro area (um2)                             377,549
Core area at 52% (um2)                       3,122,468
Core height, 382 rows of 3.78 um (um)        1,443.96
Core width, 1.5 times the height (um)        2,165.76
Core offset in the die, x and y (um)         17.28, 11.34
Die (um)                                     2,200.32 x 1,466.64
Die area (um2)                               3,227,077
Utilization after placement                  52.0%
===========================================  ==================

The core height is the square root of the core area over 1.5, rounded
to whole rows, and the core width is 1.5 times the height, rounded to
whole sites of 0.48 um. The core starts three rows (11.34 um) above the
die's south edge, which leaves at least 10 um below and above it. The
die is then widened to 1.5 times its height, in whole sites on each
side of the core, so that its width is within one site (0.36 um over)
of 1.5 times its height.

The lane clock gate of section 9.4 was added after the freeze. The
power report of the routed layout showed the always-running clock
trunk reaching every gate and ungated register across the lane band in
idle, which took idle power to 15.2% of full load. The gate adds eight
cells and leaves the core size unchanged.

13.1 Outline of a new netlist
-----------------------------

``make outline`` derives the outline from the tree's synthesized
netlist by the rule above and prints its table, with the settings of
``flow/config.mk`` that fix it: ``FLOORPLAN_CORE_SIZE``, the spare grid
of section 11.1 and ``PIN_MODE``. Two things differ from the
derivation at the freeze. The spare clusters and the revision's
other-level ties are added at their own area, because placement never
resizes them, and the growth in placement is release 2.1's own, 4.6%
(``make placement-growth`` on run 37: 1,250,459 um2 of placed cells
without the spares against 1,195,018 um2 in the netlist with scan
flops). Release 2.1 was placed at 52.6% because its outline left the
spares out. The count of clusters depends on the outline, so the
target places the macros in a trial floorplan with the flow's macro
script, derives the grid there, and sizes the core again until the
count holds. It fails when the die area is over the specification's
limit of 3,230,000 um2 or the spares are over 3% of the placed cells,
which it estimates from the netlist's cells and release 2.1's growth
in cell count in placement (63,871 placed cells besides the spares
from 56,895, 1.12). ``OUTLINE_CELLS`` sizes a provisional outline for a netlist of
that many cells, with the cell area of this one scaled to it.

The following table gives the derivation for the release 2.1 netlist,
for the release 3.0 netlist (``make outline`` at commit ``8d3f08e``)
and for the 6-lane netlist of release 4.0 (``make outline``, whose
settings commit ``dd9a89e`` applies).

===========================================  ===================  ===================  ===================
Quantity                                     Release 2.1          Release 3.0          Release 4.0
===========================================  ===================  ===================  ===================
Cells after synthesis                        56,895               47,402               39,947
Standard-cell area with scan flops (um2)     1,195,018            1,023,675            868,357
Growth in placement                          4.6%                 4.6%                 4.6%
Spare cells (um2)                            18,616 (114 x 14)    17,146 (105 x 14)    15,676 (96 x 14)
Revision ties of the other level (um2)       58.1                 58.1                 58.1
Macro area (um2)                             377,549              377,549              377,549
Core area at 52% (um2)                       3,165,793            2,818,304            2,503,049
Core height (um)                             1,451.52 (384 rows)  1,372.14 (363 rows)  1,292.76 (342 rows)
Core width (um)                              2,177.28             2,058.24             1,939.20
Core offset in the die, x and y (um)         16.80, 11.34         16.80, 11.34         16.80, 11.34
Die (um)                                     2,210.88 x 1,474.20  2,091.84 x 1,394.82  1,972.80 x 1,315.44
Die area (um2)                               3,259,279            2,917,740            2,595,100
Spare grid, columns by rows                  15 x 9               14 x 9               13 x 9
Spare grid origin (um)                       46.72, 90.73         46.72, 90.73         46.72, 90.73
Spare grid pitch (um)                        151.24, 161.59       153.72, 151.67       156.61, 141.75
===========================================  ===================  ===================  ===================

With its spares the release 2.1 netlist would need a die over the
limit, so release 2.1 keeps the outline of the freeze. Release 3.0's
settings are those of commit ``f7663c4``, and its die is 9.6% smaller
than release 2.1's (3,227,077 um2). The release 4.0 settings are in
``flow/config.mk``, and its die is 11.1% below release 3.0's. On the
6-lane netlist ``make outline`` settled in two passes, and it puts
utilization after placement at 51.9% and the farthest standard-cell
point 110.0 um from a cluster point (reach 130 um). The macros, the
grid and the pins follow the outline (*Sequential Verifier: Chip
Integration Datasheet*, section 3.1), and the floorplan check holds
the core to ``FLOORPLAN_CORE_SIZE``. Before the release 3.0 RTL
existed, a provisional outline for 46,000 cells was tried with the
release 2.1 netlist to prove the pins, grid and checks on a smaller
die.

14. Release 1.1
===============

Release 1.0 left the outcome of a marker between cycle 40 and cycle
800 undecided in the model, and its RTL kept the round-robin pointer
where a marker cut the selection's first pass. Release 1.1 decides
every marker position (section 6.6) and corrects the RTL as a
functional ECO of the routed release 1.0 database, so the outline,
the pins and the place of every start cell stay as they are. The
following table lists the registers that the change adds.

================================================  ===============================================
Register                                          Function
================================================  ===============================================
``u_scheduler.u_selector.cut_pass``               The running first pass was cut by a marker, so
                                                  it takes no lanes and loads nothing
``u_scheduler.u_selector.start_pending``          A selection decided at cycle 40 waits for the
                                                  cut first pass to end
================================================  ===============================================

Each new register has a clock gate of its own and is a scan flop in
one of the eight chains. The pointer, the search state, the served
flags, the snapshot, the chosen slots, the loader's start and the
start mask take new logic. The ECO's cells and figures are recorded
with the runs.

15. Release 1.2
===============

Release 1.1 left sixteen cases of the interface specification
(section 3.2) as obligations of the host or the stream source. Release
1.2 gives the outcome of each request at any cycle. Requests in the
``clk`` domain are modelled to the cycle (sections 6.1.1 to 6.1.6),
requests that cross the clocks are races with listed outcomes
(Interface, section 3.1), and only the wrap of E with candidates
active remains an obligation.

One RTL fault was found on the way. ``STATUS.IDLE`` showed that no
lane was running or loaded and no result was held, but an indirect
write is accepted only when no selection or loading runs either. A
host that wrote ``MEM_COMMAND`` on seeing ``HALTED`` and ``IDLE`` in
the cycles between a selection at cycle 40 and its first context write
had its write refused. ``IDLE`` now shows the quiet condition of
section 8.3, which the initialization and indirect writes wait for.
The change is a functional ECO of the routed release 1.1 database, and
it adds no register. The ECO's cells and figures are recorded with the
runs.

16. Release 2.0
===============

Release 2.0 is a respin of release 1.2 for idle and two-lane power,
with the same function, interface, registers, outline and pin
positions, so that the chip can take it in place of release 1.2.

Release 1.2 was signed off at 4.10 mW in idle, 11.89 mW with two
lanes busy and 33.99 mW at full load (cells and SRAMs, run 20). Its RTL
laid out again from synthesis with the same flow (the baseline run)
took 4.12, 11.71 and 33.57 mW. In idle, 3.44 mW of this was the
always-running clock level: the trunk's 108 buffers (1.18 mW), 183
balancing pads on the trunk (1.12 mW), the clock pins of 153 gates
(0.30 mW) and 303 ungated registers (0.83 mW, of which the statistics
unit's 124 and the scheduler's 93). None of the statistics unit's and
few of the scheduler's ungated registers change between markers
without candidates. The first-level gates of section 9.4 stop that
clock, the pads move below the gates, and the SRAM clocks stop between
accesses.

The power targets of release 2.0 are given in the following table,
against the figures of release 1.2 as it was signed off. Each workload
is measured from the testbench's activity on the routed netlist at
the typical corner, cells and SRAMs together.

=====================  ============  ============  ===================================
Workload               Release 1.2   Target        Basis
=====================  ============  ============  ===================================
Idle                   4.10 mW       2.40 mW       41% below release 1.2
Two lanes busy         11.89 mW      10.50 mW      11.7% below release 1.2
Full load              33.99 mW      33.99 mW      Not above release 1.2
=====================  ============  ============  ===================================

The ratios of the requirements (idle at most 15% and two lanes at most
40% of full load) are taken on standard-cell power, and they and the
gated-flop share of at least 85% still hold.

17. Release 2.1
===============

Release 2.1 keeps release 2.0's function, interface, register values,
outline and pin positions, so that the chip can take it in place of
release 2.0, and lays the base layers out again for three reasons.
Release 2.0 has no spare cells, so any fix after tape-out would need
every mask again. Its ``ID`` reads 0x5350_0801, as every release
before it does, so software cannot tell the releases apart. And 5,803
of its 73,134 cells, 3,780 hold cells and 2,023 delay cells counted
apart as in the release 2.0 sign-off record, buy hold time.

Section 11.1 gives the spare cells. The revision (Sequential
Verifier: Interface, section 2.3) is built from one tie cell a bit,
each with a tie of the other level beside it, and still reads 0x01.

Release 2.0's hold cells were sorted by the paths they serve. Most
served neighbours in the scan chains (2,408 on scan data pins), where
chains walked by location crossed from one clock gate's subtree to the
next thousands of times, and nearly all kept 0.14 to 0.29 ns of hold
slack at sign-off that the repair's margin of 0.15 ns on every path
had bought. Release 2.1 stitches each chain by clock group, repairs
register paths to 0.05 ns and keeps 0.15 ns on port paths, and pads
only the ends that miss the margin.

The targets of release 2.1 are given in the following table, with
release 2.0's sign-off figures (run 29). Power is measured as in
section 16.

=====================================  ==============  ==============
Quantity                               Release 2.0     Target
=====================================  ==============  ==============
Idle                                   1.335 mW        1.36 mW
Two lanes busy                         8.984 mW        9.16 mW
Full load                              30.539 mW       31.15 mW
Hold cells and delay cells together    5,803           3,000
Spare cells                            none            1% to 3%
Distance from any cell to a cluster    none            150 um
=====================================  ==============  ==============

Setup and hold stay non-negative in both modes at every corner, and
the ratios of section 16 and the gated-flop share of at least 85%
still hold.

18. Release 3.0
===============

Release 3.0 keeps release 2.1's function, cycles, interface and
register values, so every output of the block is release 2.1's in
every cycle, and recovers area in the dwell scheduler, the statistics
unit and the lanes. The outline is then derived again from the
recovered netlist by the rule of section 13, so release 3.0 is a
derivative for the chip with a smaller outline and new pin positions,
and its pins keep release 2.1's edges and order. ``LANES`` stays 8 in
release 3.0, and release 4.0 sets 6 (section 19).

Release 2.1 has 56,895 cells after synthesis (section 12). The
scheduler holds the 512 slots in three planes of flops, the
statistics unit holds the identities, Y values and noise floors of
two epochs of services, and each lane stores multiples of its steps,
24-bit accumulators and 24-bit result words whose top bits can never
differ. The changes of sections 18.1 to 18.3 remove logic and
redundant stored bits, and no register that holds a distinct value in
some cycle is removed.

18.1 Dwell scheduler
--------------------

The three slot planes stay. Between a snapshot's cycle s and the end
of its search only intake activations change a slot's bits, since a
verdict is written at most 37 cycles after the marker and s is cycle
40 or later, an epoch begun by a cut has no results, and a release
only frees a slot whose candidate has ended. Keeping the slot state
once in two bits is therefore exact, but neither the free view nor the
snapshot view is then a plane, and the two views cost more than the
third plane saves.

The allocated and active bits are written as toggles of the bit that
a decoded event hits. This equals setting and clearing because an
activation only hits a free slot, a release only an allocated slot,
and an ending verdict only an active slot. The first holds because
the link is closed from the transfer until the fourth cycle after the
activation, and every search that is complete from then on started
after the activation. A slot shown for one cycle after an activation
in the same group can be allocated, but no transfer can take it. The
RTL reports each of the three cases in simulation.

The active bits take one write a cycle. An ending verdict is written
in its own cycle, and an activation that meets one, or that finds an
earlier activation still waiting, waits in a queue of (``LANES`` + 4)
/ 5 entries and is written in the first cycle without either.
Verdicts are written in bursts of at most ``LANES`` cycles that end by
cycle 37 after the marker, and activations come at least five cycles
apart, so the queue never overflows. At ``LANES`` = 8 or fewer it is
empty at cycle 40. Above eight lanes an activation in cycle 38 or 39
can still find an entry waiting, so one entry can be left at the
snapshot, and a register of its own adds it to the snapshot. A queued
activation's active bit is thus set after the end of its cycle t_a,
but every snapshot holds the candidate exactly as section 6.1.4 gives,
and nothing else reads the active bits. The RTL reports an overflow
and any entry left at a snapshot beyond these in simulation.

The snapshot search reads one 32-slot group of the snapshot in each
of the two cycles of a decision: the own group in the first cycle,
and in the second the same group masked from the position or the
first nonempty group above it. Both cycles read the same snapshot and
the same position, so each decision gives the same slot in the same
cycle as before. The group summary is formed from the snapshot plane,
which took 24 cells fewer than its 16 flops in a trial of the pool
alone.

The loader computes the code delta and the phase u of section 6.1.4
in one 45-bit accumulator and one adder, four digits of the multiplier
a cycle, between the record's arrival in cycle r_j + 2 and cycle
r_j + 22. The chip index is added in the same sum, so the correction
steps that follow see the same value h, and the context is written in
cycle r_j + 25 + c_j as before. The arithmetic is exact modulo 2^45.

18.2 Statistics unit
--------------------

Every stored value of the statistics unit is live for most of an
epoch. The identities of epoch e are read until the last stage of its
processing, 37 cycles after marker e+1, while the loader writes those
of epoch e+1 from about cycle 70 of epoch e. The Y values, counts and
floors of epoch e are read at the prefetch from cycle 42 and consumed
at processing after epoch e closes, and the configuration captured at
marker e+1 must stay while epoch e is processed. The per-lane
registers of both epochs therefore stay.

Processing (admissions up to cycle 32, last stage at cycle 37) and the
prefetch (from cycle 42) never overlap, so one adder forms both the Y
of a prefetch and the LLR sum of an admitted result. The multiplier
keeps its two registered halves, which are added ahead of the shared
adder, since the whole product in one cycle was slower (review R8-5).
The next tag and noise-floor address move behind a gate of their own
for each lane, enabled by the loader's write to that lane, in place of
hold selections, and the current discard flags move onto the transfer
gate. The LLR slot and noise-floor address registers each take one
lane selection for both the processing and the prefetch.

The scale stage takes sat16 of the accumulator shifted right by
``SHIFT``, which is at most 8. Saturation is found from the run of
sign bits above the result instead of a compare of the shifted value.
Every accumulator word lies within 49,104 in magnitude (section
18.3), so only a shift of 0 can saturate, and the stage is built for
that range. The unit reports in simulation any admitted result word
outside it.

18.3 Lane
---------

Each accumulation starts at a restart and adds at most 1,023 group
sums of at most 48 in magnitude, so every accumulator value and every
result word lies within 49,104 in magnitude, below 2^16. The
accumulators and the result chain hold 17 bits, and bits 23 to 17 of
each 24-bit word are copies of bit 16, as section 2's two's complement
gives. The words that the statistics unit reads are release 2.1's in
every cycle.

The carrier phase register holds the phase of the group's second
sample, so the four table indices come from shifts of the step and
the update stays four steps a group, and the stored triple step goes.
The code NCO keeps a live triple delta, loaded with the context, and
the shadow's copy goes. The live context and the NCO state are loaded
at the lane's marker cycle, directly from the shadow, in place of
selections in the first cycle of a service. The live noise mask goes,
since the noise code is constant over every service: its taps are
decoded once at the top level for every lane. The PRN is held as five
bits and decoded in the live NCO.
The despreading of each group forms the sum of the four mixed samples
and the sum of the run on the first chip, and takes the prompt and
noise sums from them, since the four samples of a group lie on at most
two chips. The mix register holds each sample turned by its quadrant
and its index within the quadrant, 7 bits a sample in place of 10
mixed bits, and the table and products follow it.

18.4 Targets and cells
----------------------

The cell targets of release 3.0 are given in the following table
against release 2.1's synthesis (section 12) and release 3.0's
(``make synth`` at commit ``bba5913``, the RTL of the sign-off).

=====================  =============  =============  =============
Unit                   Release 2.1    Target         Release 3.0
=====================  =============  =============  =============
Dwell scheduler        11,970         9,300          9,336
Statistics unit        11,097         9,800          10,341
Lane (each of 8)       3,762          3,100          2,990
Other units            3,732          3,732          3,805
Total                  56,895         46,000         47,402
=====================  =============  =============  =============

At their targets the units came to 47,632 cells, 1,632 above the
block's target of 46,000, since the stored state that remains is live
(sections 18.1 and 18.2). Each unit made a further attempt once its
changes passed (the one-write active bits, the bounded scale stage and
the noise taps decoded once at the top level). The lanes beat their
target by 110 cells each, the scheduler missed its own by 36 cells
and the statistics unit by 541, and the block is 1,402 cells over
46,000 (3.0%). A unit's count moves by a few tens of cells with the
rest of the design: in their own trees the scheduler synthesized to
9,285, the statistics unit to 10,268 and the lane to 2,974. The
top level grew by 71 cells with the decoder of the noise taps. The
gate table of section 9.4, the spare and revision cells and the full
scan stay, and no latch is added.

The cells of each kind at ``LANES`` = 8 after the recovery are given in
the following table (``make unit-kinds`` at the same commit). The
rules of section 12.1 follow the new structures, so some cells moved
between kinds: the pool's single group selection now counts with the
multiplexers, and its toggled bits have no hold logic of their own.

=======================  ======  ==========  ==========  =========  ======  ======
Kind                     Lane    Lanes (8)   Statistics  Scheduler  Other   Block
=======================  ======  ==========  ==========  =========  ======  ======
Flops                    501     4,008       2,008       2,294      2,034   10,344
Enable and reset logic   142     1,136       279         405        95      1,915
Multiplexers             632     5,056       2,554       2,607      840     11,057
Adders and comparators   1,189   9,512       4,332       1,876      72      15,792
Slot search              0       0           0           1,007      0       1,007
Tables                   41      328         62          276        91      757
Clock gates              15      120         60          72         70      322
Control and other logic  277     2,216       543         569        133     3,461
Buffers and inverters    193     1,544       503         230        465     2,742
SRAM macros              0       0           0           0          5       5
Total                    2,990   23,920      10,341      9,336      3,805   47,402
=======================  ======  ==========  ==========  =========  ======  ======

Flops fell from 11,959 to 10,344 and the adders from 17,559 to 15,792
cells. The miss stands in ``tb/pending`` with its figure and cause.

At ``LANES`` = 6 the release 3.0 RTL synthesizes to 39,947 cells
(lane 2,992, statistics unit 9,417, scheduler 9,178), against 47,402
at 8. A trial placement at 6 lanes in the release 3.0 outline, with
the three power workloads generated for 6 lanes in a scratch copy of
the cases, gave a two-lane power of 37.0% of full load (placed layout,
typical corner, no clock tree; 28.1% at 8 lanes measured the same way).
The 6-lane block would thus meet the two-lane ratio of 40% by this
estimate, which section 12 found missed before the recovery, but
``LANES`` stays 8 in release 3.0. Release 4.0 sets 6 on this RTL
(section 19).

The other targets of release 3.0 are given in the following table,
with release 2.1's sign-off figures (run 37) and release 3.0's (run
41). Power is measured as in section 16, and hold and delay cells are
counted as in section 17.

=====================================  ==============  ==============  ==============
Quantity                               Release 2.1     Target          Release 3.0
=====================================  ==============  ==============  ==============
Idle                                   1.307 mW        1.307 mW        1.293 mW
Two lanes busy                         8.679 mW        8.679 mW        7.811 mW
Full load                              29.832 mW       29.832 mW       26.826 mW
Hold cells and delay cells together    1,619           1,700           1,210
Utilization after placement            52.6%           52%             51.9%
=====================================  ==============  ==============  ==============

Setup and hold stay non-negative in both modes at every corner, the
ratios of section 16 and the gated-flop share of at least 85% still
hold, and the die area stays within the specification's limit.

19. Release 4.0
===============

Release 4.0 sets ``LANES`` = 6 on release 3.0's RTL, by the rule of
section 12. Each lane, the statistics unit, the scheduler, the register
ring and the ports keep release 3.0's function, and the rules of this
specification hold as written at six lanes. The following change with
the lane count:

* the block completes six candidate-epochs every 1,023 cycles in place
  of eight;
* ``ID[15:8]`` holds ``LANES``, so ``ID`` reads 0x5350_0601 at revision
  0x01, and the running-lane count of ``STATUS`` is at most 6;
* the verdict latency is 18 cycles (section 7), and no selection is
  delayed by a cut first pass (section 6.2);
* the outline is derived again from the 6-lane netlist at 52% (section
  13.1), with a die of 1,972.80 x 1,315.44 um;
* the pins keep release 3.0's edges and order, and their positions
  follow the new edges (``PIN_MODE`` follow, against release 3.0's
  abstract written from run 41's layout);
* the spare grid has 13 columns by 9 rows and holds 96 clusters;
* the eight scan chains hold seven of 1,102 flops and one of 1,101.

The constraints, the clocks, the floorplan rules of section 11 and the
clock gating of section 9.4 are release 3.0's. Release 3.0 stays
buildable from commit ``f7663c4``.

The targets of release 4.0 are given in the following table, with
release 3.0's sign-off figures (run 41) and release 4.0's (run 45,
``make signoff`` from a clean checkout, whose layout is byte for byte
run 44's). The cells come from ``make synth`` and the utilization from
``make place``. Power comes from the project's power check in run 45,
hold and delay cells are counted as in section 17 by ``make
hold-cells`` on run 44's layout, and the gated share comes from ``make
gated-flops`` in run 45.

=====================================  ==============  ==============  ==============
Quantity                               Release 3.0     Target          Release 4.0
=====================================  ==============  ==============  ==============
Cells after synthesis                  47,402          40,000          39,947
Idle                                   1.293 mW        1.293 mW        1.148 mW
Two lanes busy                         7.811 mW        7.811 mW        7.711 mW
Full load                              26.826 mW       26.826 mW       20.197 mW
Idle over full load                    4.8%            15%             5.7%
Two lanes busy over full load          29.1%           40%             38.2%
Hold cells and delay cells together    1,210           1,210           787
Utilization after placement            51.9%           52%             51.9%
Worst setup slack, both modes          +0.851 ns       Not negative    +0.732 ns
Worst hold slack, both modes           +0.018 ns       Not negative    +0.032 ns
Flops behind clock gates               98.3%           85%             98.2%
=====================================  ==============  ==============  ==============

Cells, power and hold and delay cells are upper limits, the gated share
is a lower limit, and setup and hold are taken at every corner. The
die area stays within the specification's limit (2,595,100 um2 against
3,230,000). Run 45 gave SIGNOFF OPEN with the mutant check open on its
row in ``tb/pending`` and every other check passed.

19.1 Clock balance of the slot pool
-----------------------------------

The first 6-lane layout (run 43, ``signoff --only
slack,electrical,clocks``) passed its three checks with setup at
+0.598 ns and hold at +0.032 ns, but it held 772 hold cells and 489
delay cells, 1,261 together, over the target of 1,210. Of the hold
cells, 478 served paths from the slot pool's active bits (16 gates of
32 registers) to the selection snapshot (one gate of 512 registers),
which copies them without logic. The snapshot's tree lay about 0.4 ns
deeper at the slow corner, with its latest register at 3.092 ns
against a common target of 2.696 ns, and the skew on these paths was
-0.26 ns at the fast corner.

The clock balance now lets the 16 active-bit gates follow the snapshot
gate's latest arrival less 0.2 ns (``CTS_GATE_FOLLOW`` in
``flow/config.mk``, commit ``9d9d17e``), so their subtrees are padded
to 2.892 ns. Run 44 made the same check on the corrected layout and
passed it. ``make hold-cells`` on run 44's layout finds no hold cell
in the class of data paths between second-level registers of one
first-level gate, which holds those paths (280 cells in release 3.0).
The figures before and after the change are given in the following
table.

=====================================  ==============  ==============
Quantity                               Run 43          Run 44
=====================================  ==============  ==============
Setup, func, slow                      +0.598 ns       +0.732 ns
Hold, func, fast                       +0.032 ns       +0.032 ns
Hold cells                             772             300
Delay cells                            489             487
Together                               1,261           787
Hold cells, active bits to snapshot    478             0
Idle                                   1.147 mW        1.148 mW
Two lanes busy                         7.615 mW        7.711 mW
Full load                              19.894 mW       20.197 mW
=====================================  ==============  ==============

Of run 44's delay cells, 171 are hold cells and 316 are in the clock
tree (217 gate pads, 97 leaf pads and 2 on the always-running tree).
The clock skew is 1.208 ns (release 3.0: 1.107 ns) and the mean clock
arrival at the slow corner 2.557 ns (2.683 ns).

19.2 Cells by kind
------------------

The cells of each kind at six lanes are given in the following table
(``make unit-kinds`` at ``LANES`` = 6), with the block's column at
eight lanes from section 18.4 beside them.

=======================  ======  ==========  ==========  =========  ======  ======  =========
Kind                     Lane    Lanes (6)   Statistics  Scheduler  Other   Block   Block (8)
=======================  ======  ==========  ==========  =========  ======  ======  =========
Flops                    501     3,006       1,672       2,250      1,887   8,815   10,344
Enable and reset logic   137     822         210         371        95      1,498   1,915
Multiplexers             641     3,846       2,137       2,437      604     9,024   11,057
Adders and comparators   1,187   7,122       4,279       1,776      67      13,244  15,792
Slot search              0       0           0           1,009      0       1,009   1,007
Tables                   36      216         61          282        89      648     757
Clock gates              15      90          50          72         64      276     322
Control and other logic  282     1,692       530         694        225     3,141   3,461
Buffers and inverters    193     1,158       478         287        364     2,287   2,742
SRAM macros              0       0           0           0          5       5       5
Total                    2,992   17,952      9,417       9,178      3,400   39,947  47,402
=======================  ======  ==========  ==========  =========  ======  ======  =========

A lane is release 3.0's within a few cells (2,992 against 2,990), and
most of the fall comes from the two lanes removed. The statistics unit
and the scheduler shrink with the per-lane registers that they hold
(1,672 and 2,250 flops against 2,008 and 2,294), and the scheduler's
slot bits and search stay as they are. The block's cell area is
1,117,768 um2, of which the macros take 377,549 um2.

20. Release 4.1: the 160 MHz grade
==================================

Release 4.1 is the block's faster speed grade. It is one layout of
release 4.0's function, closed at 160 MHz (6.25 ns) at the slow corner
with 5% OCV and the uncertainties of section 9.1, on release 4.0's
outline with every pin in release 4.0's position. The same layout is
signed off at both grades, so that the chip can take either grade in
one footprint. ``LANES`` = 6, the model, the five SRAMs, every port and
register and the single-cycle NCO and accumulator loops are release
4.0's, and the testbench and its cases are those of release 4.0.
Release 4.0 stays buildable from commit ``876318c``.

20.1 Period and budgets
-----------------------

The grade sets the compute period, and every compute-clock budget
follows it. The port budgets keep the block's shares of the period
(39.7% for samples, 45.2% for candidates and 50% for verdicts), rounded
up to the picosecond. The crossings between the
compute and ring clocks are bounded to one compute period, because the
four-phase handshakes hold their data for at least two synchronizer
stages of the receiving clock. The ring clock, the ring ports and scan
shift do not change. The values of both grades are given in the
following table.

=====================================  ==============  ==============
Quantity                               137 MHz         160 MHz
=====================================  ==============  ==============
Compute period                         7.30 ns         6.25 ns
Setup and hold uncertainty             0.22, 0.05 ns   0.22, 0.05 ns
Sample input delay (39.7%)             2.90 ns         2.483 ns
Candidate input and output (45.2%)     3.30 ns         2.826 ns
Verdict output and input (50%)         3.65 ns         3.125 ns
Scan ports in the functional mode      40%, 50%        40%, 50%
Crossing bound                         7.30 ns         6.25 ns
Compute reset bound, inside the block  about 1.8 ns    about 1.0 ns
Ring clock, ring ports                 50, 20 ns       50, 20 ns
Scan shift                             40 ns           40 ns
Throughput, candidate-epochs per s     803,519         938,416
Verdict latency, 18 cycles             131.4 ns        112.5 ns
=====================================  ==============  ==============

The compute reset is bounded to one compute period from the clock
edge, and its input delay (40% of the period) counts from the mean
clock arrival of the registers (2.56 ns in release 4.0), so the path
from ``rst_n`` to the reset synchronizer keeps the rest of the period
less the recovery time.

The grade is chosen by ``GRADE`` in the Makefile, which is 160 unless
given. ``constraints/func.sdc`` holds both grades' figures and reads
``GRADE`` from the reader's Tcl variable or from the environment, and
it stops on a missing or unknown grade. The flow, the testbench runs,
the power check and the sign-off configuration follow ``GRADE``. The
flow builds the 160 MHz layout, and sign-off judges it with
``signoff/sprt_verifier_160.toml`` at 160 MHz and with
``signoff/sprt_verifier.toml``, the block's own limits, at 137 MHz.

20.2 Stage budgets by path class
--------------------------------

Release 4.0's routed layout (run 44, equal to run 45's) was timed at
6.25 ns by ``make path-classes`` at the slow corner, with the flow's
extracted parasitics. The script sorts every path end of the
functional mode into the classes of the requirements' risks, and the
rest by unit, and gives the worst path of each. At 7.30 ns the same
script gives +0.725 ns for the carrier NCO, against +0.732 ns at
sign-off (run 45). A path meets 6.25 ns when its data path is at most
the period less the setup uncertainty and the library setup time, plus
the capture clock's lead over the launch clock and the reconvergence
credit. The figures for each class are given in the following table
(ns). Data, skew and budget belong to the worst path at 6.25 ns, and
the slack at 7.30 ns is the class's worst there, which can be another
path.

======================  =====  =====  ======  ======  =======  =======
Class                   Ends   Data   Skew    Budget  Slack    Slack
                                                      7.30     6.25
======================  =====  =====  ======  ======  =======  =======
Sample broadcast        508    4.436  -0.302  5.421   +2.035   +0.985
Carrier NCO loop        481    5.862  -0.312  5.537   +0.725   -0.325
Code NCO loop           1,085  4.898  -0.194  5.646   +1.799   +0.749
Accumulator loops       558    5.811  -0.214  5.652   +0.891   -0.159
Other lane paths        6,386  5.762  -0.284  5.548   +0.836   -0.214
Clock gate enables      222    3.774  -1.797  4.025   +1.131   +0.251
Statistics multiplies   1,096  5.838  -0.273  5.572   +0.784   -0.266
Noise floor update      672    5.085  -0.224  5.466   +1.431   +0.381
Other statistics        3,244  5.510  -0.243  5.531   +1.071   +0.021
SRAM clock-to-output    256    6.097  +1.240  6.883   +1.836   +0.786
SRAM setup              311    4.031  -1.576  4.617   +1.636   +0.586
Scheduler               6,677  5.510  -0.374  5.489   +1.029   -0.021
Verdict queue           1,174  4.414  -0.206  5.566   +2.201   +1.151
Register ring           2,268  4.190  -0.136  5.412   +2.272   +1.222
Other registers         765    4.288  -0.229  5.576   +2.338   +1.288
Input ports             418    --     --      --      +1.214   +0.646
Output ports            123    --     --      --      +1.739   +1.214
Crossings               432    1.717  --      5.926   +5.259   +4.209
======================  =====  =====  ======  ======  =======  =======

The skew is the capture clock's arrival less the launch clock's at the
worst path, with derate. The carrier NCO loop (38 cells from the step
register to bit 30 of the phase) is the longest path. Its 32-bit add
was synthesized at 7.30 ns as a chain of AOI cells, and the step
register's clock arrives 0.31 ns after the phase register's, 0.16 ns
after the reconvergence credit. The accumulator loops, the table
lookup from the carrier phase into the mixer and the LLR multiply have
the same form. The broadcast crosses the outline from the west edge in
a registered tree and keeps +0.985 ns. The SRAMs' clock-to-output at
the slow corner spans 5.02 to 5.57 ns over the Liberty tables, and the
worst read path takes 5.50 ns with derate on ``rec_bank0``. Their clock
pins see the clock 1.24 ns ahead of the read-data registers and 1.58
ns ahead of the registers that launch the address and enables (section
9.4), which gives the read paths +0.786 ns and leaves the address and
enable paths +0.586 ns. The input ports' worst path at 6.25 ns is the
compute reset's, and at 7.30 ns ``vrd_ready``.

The change that each class needs is given in the following table.

======================  ===================================================
Class                   Change to meet 6.25 ns
======================  ===================================================
Carrier NCO loop        Sizing: synthesis at 6.25 ns gives the add a
                        faster form
Accumulator loops       Sizing, as for the carrier NCO
Other lane paths        Sizing, as for the carrier NCO
Statistics multiplies   Sizing of the two multiplies and their adders
Other statistics        Sizing
Scheduler               Sizing
Clock gate enables      Sizing, within the budget of section 20.3
Input ports             Sizing of the ``vrd_ready`` paths, section 20.3
Other classes           None
======================  ===================================================

No class needs an RTL change. The largest miss is 0.325 ns on a path
of 38 cells whose add can be rebuilt, and no class is bound by a
register-to-register path that sizing cannot shorten.

20.3 Clock gate enables
-----------------------

The enable budgets of section 9.4 are restated at 6.25 ns in the
following table, with the latch setup of the gate at the trunk's slew
and the arrivals of release 4.0's layout at the slow corner.

=========================================  ========  ========  ========================================
Quantity                                   7.30 ns   6.25 ns   Rule
=========================================  ========  ========  ========================================
Gate clock arrival                         0.730     0.730     Trunk to the statistics gate
Latch setup                                0.283     0.283     Liberty, at the trunk's slew
First-level enable, required               7.603     6.553     Period + arrival - 0.22 - setup + CRPR
Launching register clock                   2.527     2.527     Behind three leaf pads
Clock to output                            0.367     0.367     Slowest flop of the path
Enable path from a gated register          4.709     3.659     Required - register clock - clock to Q
``vrd_ready`` to the output gate           1.39      0.87      Required - 50% - 2.56 mean arrival
=========================================  ========  ========  ========================================

An enable that is formed from a gated register's output has 3.659 ns
at 6.25 ns, 1.05 ns less than at 7.30 ns. The worst such path of
release 4.0 needs 3.774 ns, and synthesis and repair at 6.25 ns must
shorten it. ``vrd_ready`` enters with half the period taken outside
and drives the verdict queue's output gate, so it keeps about 0.87 ns
inside the block.

20.4 Size, floorplan, clock tree and power
------------------------------------------

The floorplan, the macro places, the power grid, the spare grid and
the revision cells are release 4.0's. The pins take release 4.0's
positions from its abstract (``handoff/sprt_verifier.release.lef``,
written from run 45's layout), with ``PIN_MODE`` exact, and ``make
handoff-compare`` holds the layout's abstract to it in name,
direction, layer, edge, order, position and outline. The netlist must
stay within release 4.0's cell target of 40,000 cells after synthesis,
and the placed utilization within the 52% of the outline (51% to 53%,
``make check-floorplan``). The clock tree is built as in release 4.0
(section 19.1), with the trunk's branch levels removed after the tree
(section 20.6).

The power targets keep release 4.0's energy per cycle. At 160 MHz each
workload may take at most release 4.0's sign-off figure (run 45) times
160/137: 1.341 mW in idle, 9.006 mW with two lanes busy and 23.588 mW
at full load. At each clock, idle must stay within 15% and two lanes
busy within 40% of full load. At 137 MHz the workloads are held to
these shares, and their figures are reported against release 4.0's.
The power check runs the workloads at each grade's clock on the
routed layout.

The 160 MHz netlist is synthesized for the shorter period, which gives
its adds and multiplies faster and larger forms, and repair sizes and
buffers more, so the energy per cycle rises with the grade unless the
slack that a path does not need is given back. The first trial (run
47, synthesis at 6.25 ns and release 4.0's flow) took 24.079 mW at full
load and 9.114 mW with two lanes busy, 0.491 and 0.108 mW over the
targets, and 1.332 mW in idle. Against release 4.0's figures times
160/137, its logic took 0.308 mW more at full load and its clock
network 0.195 mW more. The layout therefore takes four measures:

* synthesis runs at high effort, which gives the faster netlist in
  39,922 cells;
* timed placement and setup repair give the slack beyond the repair
  margin back to area and power;
* the layout's constraints keep scan enable out of functional setup
  repair, since sign-off holds it by case analysis there and times it
  in shift at 40 ns (the trial's scan-enable tree held 2,885 cells
  against release 4.0's 2,043);
* the shift pads on the ring clock mux's ``clk`` input, which switch in
  every functional cycle, are built from the longest delay cells that
  fit (six buffers took 0.024 mW in the trial's idle).

20.5 Testbench at 6.25 ns
-------------------------

The testbench and its cases are release 4.0's. The testbench takes the
compute period from ``+period_ns``, and the ring clock stays at 50 ns.
The windows in which a ring write takes effect are counted in ``clk``
cycles for ``clk`` at 7.3 ns (interface specification, section 3.1,
W1 to W3), and the cases were generated with those windows. At 6.25
ns a ring cycle spans 8 ``clk`` cycles instead of 6.85, so every
window moves later and widens. By the rule in clock edges W1 spans 26
to 35 cycles and W2 18 to 27. A case whose outcome hangs on the cycle
in which such a write lands can therefore fail at 6.25 ns while the
design keeps the rule of the interface specification.

The case ``idle_commands`` does so. Its noise-floor initialization is
written over the ring in cycle 10807, and its nine variants take the
candidate in cycles 11088 to 11096, one for each cycle of W1 at 7.3 ns.
At 6.25 ns the initialization ends later and the candidate is still
waiting in cycle 11096, so the ``ring`` run fails there. The same run
passes at 7.30 ns. The cases and the model are held fixed in this
release, so the miss is listed in ``tb/pending`` for the 160 MHz
configuration.

Because 50 ns is exactly 8 periods of 6.25 ns, the ring clock also
keeps one phase against ``clk`` through a run at 6.25 ns, where at
7.30 ns it moves by 6.2 ns a ring cycle. The races between the clocks
are therefore reached at one phase at 160 MHz. ``make bench
BENCH_PERIOD=6.24`` plays every run at 6.24 ns, where the phase moves
by 0.08 ns a ring cycle and passes through a whole ``clk`` period in 78
ring cycles, with the same ring windows as at 6.25 ns.

20.6 Closure
------------

The 160 MHz layout was reached in fifteen runs, which the runs record
of release 4.1 gives. Synthesis at 6.25 ns closes every path class
with no RTL change, and the changes to the flow serve the energy per
cycle, hold in shift and the scan chains' ends:

* synthesis at high effort, which gives 39,922 cells at 6.25 ns;
* spare setup slack given back to area and power in timed placement
  and repair;
* scan enable out of the layout's functional setup repair;
* shift pads on the ring clock mux built from delay cells;
* hold in shift repaired again on the global routes;
* scan chains that end and start only on flops with a reset, so that
  every ``scan_out`` is known after reset;
* the trunk's leaf drivers hung on its root after the tree, in place
  of the branch levels that the tree builder adds where the placement
  spreads them;
* a port hold margin of 0.02 ns in place of 0.10 ns, which put a 0.25
  ns delay cell on every candidate and sample input.

The targets of release 4.1 are given in the following table, with
release 4.0's sign-off figures (run 45) and release 4.1's at both
grades (run 62, ``make signoff`` from a clean checkout). Cells come
from ``make synth`` and the utilization from ``make place``; hold and
delay cells are counted as in section 19 by ``make hold-cells``.

=====================================  ============  ============  ============  ============
Quantity                               Release 4.0   Target        4.1, 160 MHz  4.1, 137 MHz
=====================================  ============  ============  ============  ============
Cells after synthesis                  39,947        40,000        39,922        39,922
Utilization after placement            51.9%         52%           51.8%         51.8%
Worst setup slack, both modes          +0.732 ns     Not negative  +0.193 ns     +0.782 ns
Worst hold slack, both modes           +0.032 ns     Not negative  +0.038 ns     +0.038 ns
Idle                                   1.148 mW      1.341 mW      1.300 mW      1.126 mW
Two lanes busy                         7.711 mW      9.006 mW      8.796 mW      7.543 mW
Full load                              20.197 mW     23.588 mW     23.108 mW     19.797 mW
Idle over full load                    5.7%          15%           5.6%          5.7%
Two lanes busy over full load          38.2%         40%           38.1%         38.1%
Hold cells and delay cells together    787           1,210         812           812
Flops behind clock gates               98.2%         85%           98.2%         98.2%
Die area                               2,595,100     2,595,200     2,595,100     2,595,100
=====================================  ============  ============  ============  ============

The power targets apply at 160 MHz, where they hold release 4.0's
energy per cycle. At 137 MHz each workload of the 160 MHz layout takes
less than release 4.0's own layout, idle by 0.022 mW and full load by
0.400 mW. The die area is in um2.

21. Release 4.2
===============

Release 4.2 is release 4.1 with the settle time of the clock crossings
after a compute reset (section 9.2). A settle counter on the compute
side of the ring slave, five registers behind a clock gate of their own
in the always-running group (section 9.4), is cleared by the compute
reset and counts 24 ``clk`` cycles, three ring periods at 6.25 ns and
more at 7.30 ns. Until it ends the compute side starts no status
snapshot and takes no indirect access, so the held word of the status
snapshot and the answer of the memory access crossing never change
while the ring side's synchronizers can still show the request or
acknowledge from before the reset. The configuration transfer needs no
change: its held word is loaded only at a ring edge, and the compute
side takes it within three ``clk`` cycles of the request, less than one
ring period. After a compute reset an indirect access is taken in cycle
28 at the earliest (interface specification, section 3.2, row 31), and
the status registers keep the last snapshot until the first one after
the reset, whose word the compute side takes in cycle 27 at the
earliest.

Everything else is release 4.1's: ``LANES`` = 6, the model, the
testbench and its cases, the five SRAMs, every port and register, the
outline and every pin position, the flow and both grades on one
layout. ``make bench-crossings`` is a bench of its own whose compute
resets meet the status snapshot and the memory access crossing at many
phases of ``ring_clk``, with a check bound into the crossings that
reports a data register changing while the other side can take it
(testbench notes, section 3). Release 4.1 stays buildable from commit
``a6da4ec``.

Release 4.2's layout is replaced by release 4.3's (section 22), which
carries the same RTL.

22. Release 4.3
===============

Release 4.3 is release 4.2's RTL and function on a new layout, on the
same footprint and at the same two grades. One step of the flow
changes. After the clock tree two hold repairs run, one in the
functional mode and one in scan shift, on the parasitics that the
placement estimates, and two more run on the global routes. The
repairs after the tree now leave out the paths from the ``smp_*``,
``cand_*`` and ``vrd_ready`` inputs, which the repairs on the global
routes take alone. The estimate after the tree timed these paths up to
0.155 ns short of their hold margin where the routed layout gives them
slack, and the delay cells that it asked for, about 0.25 ns on each of
some fifty sample and candidate inputs, switch with the stream in
idle.

The figures of release 4.3 are given in the following table, from run
71 (``make signoff`` from a clean checkout), against the targets of
section 20.6. Cells come from ``make synth``, and hold and delay cells
are counted as in section 19 by ``make hold-cells``.

=====================================  ============  ============  ============
Quantity                               Target        4.3, 160 MHz  4.3, 137 MHz
=====================================  ============  ============  ============
Cells after synthesis                  40,000        39,826        39,826
Utilization after placement            52%           51.8%         51.8%
Worst setup slack, both modes          Not negative  +0.139 ns     +0.815 ns
Worst hold slack, both modes           Not negative  +0.031 ns     +0.031 ns
Idle                                   1.341 mW      1.291 mW      1.117 mW
Two lanes busy                         9.006 mW      8.750 mW      7.503 mW
Full load                              23.588 mW     23.199 mW     19.874 mW
Idle over full load                    15%           5.6%          5.6%
Two lanes busy over full load          40%           37.7%         37.7%
Hold cells and delay cells together    1,210         1,052         1,052
Flops behind clock gates               85%           98.2%         98.2%
Die area                               2,595,200     2,595,100     2,595,100
=====================================  ============  ============  ============

The power targets apply at 160 MHz. The die area is in um2.
