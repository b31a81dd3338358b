=========================
Gaylord-CMU design review
=========================

1. Findings
===========

Before design work the architecture was reviewed by reviewers who had no part in
it and had only the requirements and the architecture. They worked concrete
cases through it and recomputed its budgets, and reported only faults that they
could show with a failing case (R1 to R8). A second review of the same
architecture found three more cases (S1 to S3). The reference model's
throughput run found one more (T1), which changed the admission rule and the
neighbor slices. The architecture was fixed as shown, and Gaylord-CMU
specification and Gaylord-CMU interface describe the fixed design.

Each finding is listed below with the run that covers it. A run named
``test=...`` is a testbench run selected by that plusarg, and the other runs are
stages of the flow. Results are recorded in ``runs/``, and a row is closed only
when its run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Three atoms in a row with floor(x) = 7 each send 48 contributions to the
       x neighbor. Where the two lane groups overlap they offer eight per cycle
       against one x packet per cycle, the lanes stall, and the middle atom
       takes 28 cycles. A next-box atom on the normal rhythm after a box-end
       reached 33.
     - high
     - Every wait moves before acceptance. Admission checks each cycle's demand
       per neighbor and the queue room, and after a box-end or flush
       ``atom_ready`` stays low until the new atom can meet 24 cycles.
     - ``test=directed`` (the case in x, y and z, back-to-back boxes, a flush
       in traffic) and ``test=workload``. Both fail on any latency above 24.
   * - R2
     - One home credit is free, and home 0 and home 1 each hold a packet. Both
       ports pick home in one cycle, and two packets leave on one credit.
     - high
     - A second home pick in one cycle needs a second credit, and the count
       moves by the number of picks.
     - ``test=credits``, a router model granting 1 to 3 credits per
       destination with random return delays, asserting that outstanding
       packets never exceed the limit.
   * - R3
     - Home has 16 credits, 12 packets at the router and 4 picked in the drain
       when a core reset arrives. Clearing the counter lets the 12 returns
       raise it to 28. Keeping it without the 4 refunds loses 4 credits per
       reset.
     - high
     - Credit state and credit inputs are outside the core reset, packets that
       a reset removes from the drain never count, and only a reset of both
       domains clears the state.
     - ``test=core_reset``, a core reset at every cycle offset of a home
       burst with credits returning, then a check of outstanding against the
       limit and that traffic resumes.
   * - R4
     - The last atom of a box has z = 13.0 and box-end. It is dropped whole,
       its flag is lost, and up to 24 contributions stay in open packets.
     - high
     - A dropped atom passes down the pipeline with no contributions and keeps
       its box flags.
     - ``test=box_end``, box-end on atoms at 13.0 in each dimension, a
       one-atom box at 15.99 and a control box ending at 12.99. Every partial
       packet must be padded and DROP_COUNT must rise by one.
   * - R5
     - A core reset clears the held data of a counter read whose acknowledge is
       already in the clk_cfg synchronizer, so ``cfg_ack`` completes with zero
       or mixed bits. Separately, ``atom_ready`` falls one edge after the
       synchronized reset, so an atom is taken in the first reset cycle and
       lost.
     - high
     - The crossing's acknowledge and held data are outside the core reset, an
       access waits while the core is in reset, and ``atom_ready`` is gated by
       the synchronized reset.
     - ``test=reset_sweep``, a core reset at every clk_core offset of a
       register read and of an atom transfer.
   * - R6
     - A clock spine fed from the west edge puts the intake registers about
       50 ps early and the packet registers about 115 ps late against the mean,
       where 47 ps is allowed. The stage budget of 780 ps left out about 23 ps
       of derate on unshared clock paths.
     - medium
     - A trunk to the middle of the strip feeds a balanced spine, and stages
       are planned to 720 ps.
     - Clock tree stage, with the port-register arrival against the mean at SS
       and FF. Sign-off timing of the lane-to-far-slice and
       home-SRAM-to-packet-register paths.
   * - R7
     - Counted from the architecture's own buses, 830 to 930 signals cross
       channel 1 on M6 against 1,312 tracks, or about 980 after derating.
     - medium
     - Slices compute rank and count from the broadcast destinations, one read
       bus runs over the south band, and configuration traffic to the drain is
       narrow, which leaves about 600 signals.
     - Global route of the first placed database, with no overflow over the
       bank.
   * - R8
     - A channel with two slices needs about 590 um2 of cells, 71% of the rows
       of a 14 um channel with 2 um keep-outs, crowded beside the 37 um span of
       write-data pins.
     - medium
     - Channels that hold two slices are about 18 um wide.
     - Global placement with density per channel, and global route with
       congestion per channel.
   * - S1
     - The x queue holds 252 packets and has no credits. An atom that completes
       4 x packets is admitted, filling the room exactly. A box-end atom with no
       x contribution follows, and its padding hands the partial x packet to a
       full queue.
     - high
     - Admission counts each slice's partial packet as one more queue entry,
       COMMITTED_D + n_D + 3 <= 4 x capacity.
     - ``test=queue_full``, a queue exactly full at a padding.
   * - S2
     - After a configuration reset alone, software repeats its credit-init
       writes. With the init write setting a counter, the router is
       over-credited by the packets it already holds.
     - high
     - The write sets a limit, and the block keeps an outstanding count per
       destination, so a repeated write is harmless.
     - ``test=credit_reinit``, a repeated CREDIT_LIMIT write after a
       configuration reset alone, in traffic.
   * - S3
     - With 6 or 7 lanes one group offers 6 or 7 contributions per cycle. An
       atom at floor (8, 0, 0) sends all 64 to the x neighbor, never fits one
       packet per cycle, and blocks the atom port forever.
     - high
     - The lane count is fixed at 8, in two groups of four, so one atom alone
       never exceeds four contributions per neighbor per cycle.
     - ``test=box_end``, whose control atom at (12.99, 12.99, 12.99) sends
       every point to the xyz neighbor and whose random atoms lie in
       [0, 13), and the model's ``--latency`` run over [0, 13).
   * - T1
     - The first admission rule limited the two lane groups together to four
       contributions per neighbor in every cycle. Two atoms with y floor 7 in
       flight send 6 contributions a cycle to +y against 4, because y runs
       across the four lanes of a group, so the rule held them apart and the
       throughput fell to 92.04% (run M1).
     - high
     - A neighbor slice keeps one completed packet waiting for a cycle, and
       admission bounds each slice's excess through the overlap window
       (Gaylord-CMU specification, sections 4.4 and 5.3).
     - The model's ``--throughput`` run (run M2) and ``--latency`` run,
       ``test=workload`` (run B2), and the sequencer unit bench against the
       model's acceptance schedule.

The admission change of T1 was reviewed in the same way, from the
requirements and the specification alone. It found one fault, listed below,
and found the excess bound, the limit of four, the slot count and the
handoff order sound.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - T2. A pad behind a waiting packet leaves the padded packet waiting, an
       excess of one, while the excess bound treats a cycle without writers as
       clearing it. The specification allowed the next box to write two cycles
       after the last write of a box. A box-end atom at floor (8, 4, 4) after
       one at (7, 5, 7), followed at once by two atoms like it, then puts 12
       contributions into the x slice against its 11.
     - low
     - The rule now requires the first write of the next box at least 3
       cycles after the last write of the box. The block holds admission until
       the pad command, so its next box writes later still, and the case
       cannot occur in the design as built.
     - ``test=directed``: the sequence above followed at once by a box of two
       atoms at (8, 4, 4), then a pad behind a waiting packet in each of the
       seven neighbor slices in turn.

The reviews also worked the following and found them sound: weights up to
43,691, the unreachable saturation, rounding on worked atoms, the index split at
0, 7.99, 8.0, 12.99, 13.0 and 15.99, the 9-bit local index, the home share of
54% and its need for two credit channels, slot and tail arithmetic with the
same-cycle hand-off, the outline of about 430 by 88 um, the pin counts per edge,
the SRAM read path, the port budgets, static IR drop with M9 straps at 20 um or
less, and scan chains kept within one clock domain.

2. Later changes
================

A later change to the architecture (a unit, the lane count, the queue or credit
scheme, the clocking, the reset behavior, the floorplan or a rule at the ports)
gets the same review before it is built. Reviewers who had no part in the change
get the requirements and the changed specification, work concrete cases through
it and recompute the budgets that it touches. Each fault that they can show is
added to the table above with its severity, fix and covering run, and the
specification and the interface are updated before the RTL.

2.1 Queue level counted from the read select
--------------------------------------------

The drain's pick crosses up to 275 um of the bank and ends in the level,
empty and full registers of each queue, which made it the worst path at
placement in run T2 (-235.4 ps at SS). The proposed change counts a read in
those registers from the registered read select, a cycle after the pick, so
that the pick ends at the read select register alone. Writes still count on
arrival. A reviewer who had no part in the change worked the cases below by
hand from the RTL and the specification. Under the change a queue's level is
the drain's packet count plus the write stage plus the read select, so it is
one higher than today for exactly the cycle after each pick, and no pick,
SRAM address or packet depends on it. The change has not been built.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P1. The last packet of a queue is picked. In the next cycle ``empty``
       is still 0, so the SRAM reads the stale word at the write pointer.
       The data is masked, since the read select is 0, but every emptying
       costs an SRAM read and section 6.3's statement on SRAM reads fails.
     - low
     - ``chip_enable = written | ~empty & ~(read_last & level_one)``, which
       equals today's chip enable in every cycle and uses only registers
       beside the SRAM.
     - not built; an assertion in the output unit bench (see P5)
   * - P2. A home queue holds 256 packets and one is picked. For the next
       cycle ``full`` is 1 while the queue holds 255, and home selection
       skips it, where the reference model places the packet in it. No run
       fills a home queue.
     - low
     - Drive the queue's ``full`` output as ``full & ~read_last``, which
       equals today's flag exactly.
     - not built
   * - P3. Software reads QUEUE_LEVEL in the cycle after a pick and gets a
       value (2) that today's design never holds (1). The interface document
       does not say when a picked packet leaves the level.
     - low
     - The interface document states that a packet counts in QUEUE_LEVEL
       until the cycle in which it is on its packet port.
     - not built
   * - P4. Timing: the pick to the read select register as placed in T2 is
       about 600 + 360 = 960 ps against about 865 ps available (-95 ps). It
       meets the 716 ps stage budget of section 13.1 only with the pick
       wires buffered on M6 (about 710 ps). The drain's own endpoints
       (-125.4 ps) and the sequencer's (-111.7 ps) do not change.
     - medium
     - Land the change with the pick wires buffered on M6 or above, and
       report the read select endpoints of the ten queues on their own.
     - not built
   * - P5. Neither the top-level bench nor the unit benches can tell the
       change from today's RTL at the ports, so a lost decrement or a wrong
       P1 or P2 gate would pass every run.
     - low
     - Assert in the output unit bench, per queue and cycle, that the level
       equals the drain's count plus the write stage plus the read select,
       and that the SRAM never reads while the queue is truly empty; show
       each assertion failing once.
     - not built
   * - P6. Section 6.1 says the queue room rule sees the level at once; the
       rule reads COMMITTED and the read valids, never a queue's level.
     - low
     - Drop the words when section 6.1 is rewritten.
     - not built

The review also worked the following and found them safe: a read and a write
of one queue in one cycle and in adjacent cycles, neighbor queues at 256
(COMMITTED and the level count a read at the same edge), the drain's counts
against the level, STATUS bit 2 (set a cycle later, never idle with a packet
in flight), a core reset between the pick and the read select, flush and
padding, admission, and both ports picking in one cycle.
