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
SRAM address or packet depends on it. The change was built with the fixes of
P1, P2, P3, P5 and P6 in run R6. P4 is a layout item and waits for a
placement of that RTL.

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
     - Run R6: ``output_tb`` checks in every cycle of every test that no
       queue's SRAM reads while the drain counts no packet in it. A copy
       without the gate fails it (P5). The twelve bench runs pass
   * - P2. A home queue holds 256 packets and one is picked. For the next
       cycle ``full`` is 1 while the queue holds 255, and home selection
       skips it, where the reference model places the packet in it. No run
       fills a home queue.
     - low
     - Drive the queue's ``full`` output as ``full & ~read_last``, which
       equals today's flag exactly.
     - Run R6: ``output_tb`` checks every queue's ``full`` output in every
       cycle against the drain's count and the write stage. Its ``random``
       test fills every neighbor queue to 256 and refills each after every
       read, and ``random`` (seeds 1 to 3) and ``core_reset`` (seeds 1 and
       2) bring home queue 2 to 256. The first build cleared the full
       register when a write met a counted read, and this check failed on
       it in those five runs. A copy that drives the register out fails it
       too. Since run B7, ``test=queue_full`` fills home queue 2 at the top
       level and times its reads into home writes, and it fails on that
       change (run B8)
   * - P3. Software reads QUEUE_LEVEL in the cycle after a pick and gets a
       value (2) that today's design never holds (1). The interface document
       does not say when a picked packet leaves the level.
     - low
     - The interface document states that a packet counts in QUEUE_LEVEL
       until the cycle in which it is on its packet port.
     - Run R6: Gaylord-CMU interface, section 6.2 (QUEUE_LEVEL). The level
       check of P5 holds the queues to it in every cycle. No top-level run
       reads a level in traffic against an exact value
   * - P4. Timing: the pick to the read select register as placed in T2 is
       about 600 + 360 = 960 ps against about 865 ps available (-95 ps). It
       meets the 716 ps stage budget of section 13.1 only with the pick
       wires buffered on M6 (about 710 ps). The drain's own endpoints
       (-125.4 ps) and the sequencer's (-111.7 ps) do not change.
     - medium
     - Land the change with the pick wires buffered on M6 or above, and
       report the read select endpoints of the ten queues on their own.
     - Not built in run R6. The RTL of run R6 has not been placed, so the
       pick wires are not buffered and the endpoints are not reported
   * - P5. Neither the top-level bench nor the unit benches can tell the
       change from today's RTL at the ports, so a lost decrement or a wrong
       P1 or P2 gate would pass every run.
     - low
     - Assert in the output unit bench, per queue and cycle, that the level
       equals the drain's count plus the write stage plus the read select,
       and that the SRAM never reads while the queue is truly empty; show
       each assertion failing once.
     - Run R6: both checks and the full check of P2 in ``output_tb``, each
       seen failing once on a copy of ``cmu_queue`` outside the repository
       (Gaylord-CMU testbench notes, section 7): the queue of run R5, a
       chip enable without the P1 gate and a full output without the P2
       gate
   * - P6. Section 6.1 says the queue room rule sees the level at once; the
       rule reads COMMITTED and the read valids, never a queue's level.
     - low
     - Drop the words when section 6.1 is rewritten.
     - Run R6: section 6.1 rewritten without them

The review also worked the following and found them safe: a read and a write
of one queue in one cycle and in adjacent cycles, neighbor queues at 256
(COMMITTED and the level count a read at the same edge), the drain's counts
against the level, STATUS bit 2 (set a cycle later, never idle with a packet
in flight), a core reset between the pick and the read select, flush and
padding, admission, and both ports picking in one cycle.

2.2 Reset registered in each unit
---------------------------------

In run T3, after setup repair on the built tree at SS, the worst path starts at
the second stage of ``u_core_reset_sync`` (``core_reset_n``) at the west end of
the strip and ends at ``u_drain.outstanding[39]`` at the east end. It takes
about 600 ps through some 15 repeaters and then about 280 ps of the drain's
counter logic (-145.8 ps). The proposed change registers ``reset_core`` and
``reset_both`` once inside every unit that takes them, and each unit uses only
its own copy. The wire across the strip then ends in a register with no logic,
and every unit sees each reset exactly one clk_core cycle later than today, all
in the same cycle. The registers stand in the unit modules, so that synthesis,
which maps one unit at a time, keeps them apart. The change adds 27 registers,
one in each of the intake, the spline unit, the sequencer, the split, the eight
slices, home selection and the ten queues, and two in each of the drain and the
register port. A reviewer who had no part in the change worked the cases below
by hand from the RTL, the specification and the interface. The review also ran
the twelve bench runs and the unit benches on a scratch copy of the RTL with the
change applied (Verilator, outside the repository, not recorded in ``runs/``).
Every reset term of the core is read inside a unit from that unit's own copy,
so within the core the change shifts every reset by one cycle against the pins.
Its faults lie where a document or a bench counts cycles from the pins. The
change was built with every fix below in run R5.

The failing cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - U1. Gaylord-CMU interface, section 7 and Gaylord-CMU specification,
       section 8.3 state that a domain enters reset at the second or third
       rising edge after its pin falls and leaves it at the second or third edge
       after the pin rises. With the change the core does both one edge later.
       The bench moves the pin half a cycle before edge 1, and its monitor holds
       the core in reset from edge 2. An atom whose ready cycle ends at edge 3
       is then transferred where the monitor allows none. A packet on its port
       in the drain's first reset cycle is sampled at edge 4, which the monitor
       counts as the second reset cycle, where no packet is allowed. In the
       scratch copy ``test=core_reset`` failed with 6 errors,
       ``test=reset_sweep`` with 2 ("atom taken while the core is in reset" at
       5,596 ns) and ``test=reset_alone`` with 1 ("packet presented while the
       core is in reset"). The other nine runs passed.
     - medium
     - Both documents give the third or fourth edge. The interface's section 1
       names the intake's registered copy as the reset that gates
       ``atom_ready``, and the specification's section 8.3 lists the new
       registers with the synchronizers as registers without a reset. The
       monitor's reset window moves one edge later. With that window the
       scratch copy passed all twelve runs.
     - Run R5: ``test=core_reset``, ``test=reset_sweep`` and
       ``test=reset_alone`` pass with the window one edge later. With the old
       window they fail on the changed RTL (6, 2 and 1 errors), and with the
       new one on a copy whose intake gate and drain port registers take the
       reset a cycle late
   * - U2. Every unit bench drives its unit's reset port and counts the unit
       out of reset from the next cycle, so each is a cycle off once the
       register is inside the unit. The output unit bench (``output_tb``)
       writes a limit in the last cycle of its core reset, after the reset of
       both has ended, and the drain's copy of ``reset_both`` still clears it
       ("limit written in the first cycle after reset reads 0"). The register
       port unit bench (``cfg_tb``) loses an event in the first cycle after a
       core reset ("address 04 reads 0, expected 1"). In the scratch copy
       ``output_tb`` (random, core_reset, first_cycle), ``cfg_tb``
       (first_access), ``rf_slice_tb`` and ``sequencer_tb`` (seeds 1 to 3),
       the four schedule runs and ``spline_tb`` failed. ``lane_tb``, which has
       no reset, and the home selection test passed.
     - low
     - Each unit bench counts its unit's reset from one edge after the unit's
       port and times its first inputs after a reset from there.
     - Run R5: ``make unit``, with each bench modelling its unit's reset
       register. The benches before the change fail on the changed RTL in the
       cases above and in ``output_tb`` last_credit (W7). The new ``output_tb``
       check of packets after the drain's first reset cycle fails on a drain
       that clears its port registers a cycle late
   * - U3. Synthesis types reset flops by tying each ``reset*`` port of a unit
       high in a scratch copy and looking for flops whose D turns constant.
       Constants do not pass a flop, so with the change the probe finds only
       the new register. A flop whose reset generic synthesis leaves inside its
       D logic then gets no reset gate, and ABC can fold the reset into its
       hold feedback, which in run C1 left 63 registers unknown through reset
       and the four-state check at 2 of 6 atoms and 0 packets.
     - low
     - The probe also ties the net that each new register drives, and the
       count per unit in ``reports/synth_reset_flops.txt`` is compared with
       today's.
     - Run R5: the probe ties each reset port and the output of the unit's
       register of it, and skips that register. It reports 0 flops on every
       net, as it reported 0 on every port before the change. On a copy with
       a home selection pointer cleared through an AND it finds that flop on
       the register output, where the probe before the change finds none.
       The four-state checks pass on the RTL and on the synthesized netlist
   * - U4. The bench times its stimuli for the first cycle after a reset from
       the pins. The router sends an owed return from the falling edge after a
       pin rises, and the block samples it at the second rising edge after it,
       in the core's last reset cycle today and in the one before it with the
       change. After the reset of both in ``test=reset_alone`` the unowed return
       is sampled about 5 cycles after the core leaves reset. No top-level run
       places a credit return in the first cycle after a reset of both ends, the
       case of Gaylord-CMU interface, section 8, and with the change the nearest
       return moves a cycle further from it. Only ``output_tb`` drives that
       cycle exactly, from the drain's own reset port (U2).
     - low
     - The router's first return after a reset is timed from the monitor's
       model of the core reset, which moves with U1.
     - Run R5: the router times its first return after a core reset from the
       monitor's model. ``test=reset_alone`` places an unowed return in the
       first cycle after the reset of both, checks the edge that samples it
       against the monitor's window and its count in CREDIT_ERRORS. Timed from
       the pins, it is sampled two edges early and the check fails

The review also worked the following and found them safe. ``reset_both`` is
formed before the registers, so a reset of both domains that lasts one cycle
reaches every copy in the same cycle, and resets whose low periods are at least
2 cycles apart are still resets of one domain each. The clk_cfg side keeps
``reset_cfg`` as it is, so ``cfg_ack`` still falls from the second clk_cfg cycle
in reset. The review took the proposal to leave that side unchanged. An atom
transferred at edge 3 while the pin is low is discarded, because its acceptance
strobes, the spline unit's valid and the counters clear at edge 4, so the source
may still withdraw or change an atom while ``rst_core_n`` is low. The first atom
after a reset, a register access in the first cycle after a reset of either
domain, a credit return in the first cycle after a reset of both (counted
against 0 and raised in CREDIT_ERRORS), the packet of the first reset cycle
against the credits, the crossing's acknowledge and held data, STATUS, and flush
and padding keep their order to each other. In the four-state check both resets
are low for 8 clk_cfg cycles and outputs are judged from the fourth clk_cfg
edge, about 21 clk_core edges, while the new registers are known from the third
clk_core edge and ``pktN_valid`` from the fourth. The new registers are plain
scan flops in their own units, and 27 flops over 16 chains stay within the 1%
rule. With the figures of run T3, the wire to the drain's new register keeps
about +130 ps (the -145.8 ps of the path without its 280 ps of logic, with the
same clocks). The drain's path from that register is about 105 ps of
clock-to-output, 100 ps of local buffering (estimate) and 280 ps of logic,
within the stage budget of 716 ps in Gaylord-CMU specification, section 13.1.

The review did not check the following. The path report of run T3 after repair
on the tree was not at hand, so the 600 ps and 280 ps are the change's own
figures. The reset nets were not buffered or timed after the change, and the
sinks of each unit's reset net were not counted against the 500 at which global
placement builds a column tree. Hold on the new paths was not estimated. The
probe report of the current RTL was not read, so whether any flop still needs
the probe is not known. The four-state check, the scan shift simulation and
equivalence were not run on a netlist with the change, and no unit bench was
rewritten for it.

2.3 Register port write stage beside the drain
----------------------------------------------

In run T2d at detailed placement the worst setup path (-175.0 ps at SS) wrote a
drain credit limit (``u_drain.credit_limit``) from the register port's
core-side registers in ``u_cfg``, about 540 um away at the other end of the
strip, in one cycle. The proposed change registers the core-side write bus
toward the drain (strobe, address and data) once beside the drain before the
drain uses it, and registers the drain's read data toward ``u_cfg`` once beside
the drain too. The core side of the register port waits one more clk_core cycle
for an access to the drain (addresses 0x08 to 0x21), so that the ``cfg_*``
ports see only a longer latency. The review read the proposal as giving the
drain's limit writes, its two-cycle pick hold and its read select the
registered strobe and address alone. A reviewer who had no part in the change
worked the cases below by hand from the RTL, the specification and the
interface. The review also ran the bench and the output and register port unit
benches on scratch copies of the RTL with the change applied (not recorded in
``runs/``). The change was built with the fixes of W1, W2, W3, W6 and W7 in
run R5.

The failing cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - W1. The drain's read data is already a register beside the drain
       (``reg_rdata``), loaded from the read select registered a cycle before
       (Gaylord-CMU specification, section 8.2). Once the address is
       registered beside the drain, that data is ready one cycle later, and a
       second read data register makes it two. With a second register and a
       wait of one cycle, a read of a drain register returns the register that
       the previous access addressed. A scratch copy built that way failed all
       twelve runs, for example ``test=directed`` with "register 0x08 reads
       0x00000059, expected 0x00000028".
     - high
     - ``reg_rdata`` serves as the read data register of the change, and a
       drain access is held one more cycle (stage 4). A second register would
       need two. The scratch copy with one register and stage 4 passed all
       twelve runs and the four ``cfg_tb`` tests.
     - Run R5: every bench run and ``cfg_tb`` basic pass. With the acknowledge
       in stage 3 for a drain register, all twelve runs and ``cfg_tb`` basic
       fail ("register 0x08 reads 0x00000059, expected 0x00000028")
   * - W2. The core side starts an access while ``request_sync`` is high and
       the acknowledge and stages 1 to 3 are low. If the added stage is left
       out of that condition, the same request starts a second access in the
       added cycle, because the acknowledge rises only at its end. A drain
       write is then performed twice, four cycles apart, and a read loads the
       held read data again four cycles after the acknowledge rose, while the
       clk_cfg side may be sampling it. A scratch copy built that way failed
       the limit write hold of ``test=directed`` with three gaps in the x
       stream where one is expected.
     - medium
     - The start condition also waits for the added stage.
     - Run R5: ``test=directed`` (limit write hold), and an assertion in
       ``cfg_tb`` that the held read data does not change while the
       acknowledge is high, with reads of CREDIT_OUTSTANDING while credits
       return in ``cfg_tb`` basic. Without stage 4 in the start condition,
       ``test=directed`` finds three gaps and the assertion fires
   * - W3. Gaylord-CMU interface, section 7 allows a reset of both domains
       that lasts one clk_core cycle, where the low periods of the two pins
       just meet. If that cycle holds stage 1 of a CREDIT_LIMIT write, today
       the limit register sees ``reg_write`` and ``reset_both`` together and
       takes 0. With a write stage that no reset clears, the write reaches the
       limit a cycle later, after ``reset_both`` has fallen, and CREDIT_LIMIT
       keeps the value of an access that the port side dropped, where the
       interface gives every register its reset value. A write stage cleared
       by the core reset instead drops the limit that ``output_tb``
       first_cycle writes in the last core reset cycle after the reset of both
       has ended ("limit written in the first cycle after reset reads 0" in a
       scratch copy).
     - low
     - The drain's write strobe register is cleared by the reset of both
       domains, as the limits are. A scratch copy with that reset passed all
       twelve runs and the five ``output_tb`` tests over seeds 1 to 3, with
       that bench's reads a cycle later (W7).
     - Run R5: ``cfg_tb`` write_reset_both, with a one-cycle reset of both in
       stage 1 of a CREDIT_LIMIT write and the request dropped, after which
       CREDIT_LIMIT must read 0. It drives the unit's reset ports directly,
       because with resets of legal length at the pins the clk_cfg side drops
       the request before the core can start it in such a cycle. With the
       strobe register not cleared, the dropped value is read
   * - W4. The path of run T2d starts at stage 1, the strobe, not at the address
       or data. It leaves ``u_cfg`` at 74.4 ps and crosses one net of 82.5 fF
       (about 470 um with no repeater) in 620.3 ps, reaching the drain at
       824.3 ps against 881.9 ps required at ``credit_limit[26]``. A register
       beside the drain takes that crossing with about +60 ps at placement with
       ideal clocks, against a skew of 64.7 ps in the balanced tree of T2d.
       Repeated on M6 at the 40 ps per 100 um of Gaylord-CMU specification,
       section 13.1, the crossing would cost about 220 ps. After the repair on
       the built tree of run T3 the reset path (-145.8 ps) was the worst, so
       this path had improved, and the review found no figure for it.
     - medium
     - Land the change with the strobe, address and data buffered on M6 or
       above, and report the endpoints of the new registers on their own.
     - Built in run R5, not timed: setup of the new registers at SS after
       repair on the built tree has not run, and the flow does not yet buffer
       the strobe, address and data on M6
   * - W5. A multicycle path with an assertion is not sound here. The address,
       data and write enable load at the edge that ends the start cycle, the
       same edge at which stage 1 rises, so they are stable for no cycle
       before the strobe. They are held long after it, until the next access
       starts. The failing path starts at the strobe itself, a one-cycle pulse
       that must arrive within its cycle. The drain's read select registers
       sample ``reg_address`` in every cycle, and the one loaded at the first
       edge after a change feeds ``reg_rdata``, so those paths need one cycle
       too. A multicycle on the address and data alone would need the strobe
       moved to stage 2 and would still leave the strobe's crossing, the
       failing path, in one cycle.
     - low
     - None, the register of the change is used. An assertion that the
       address and data at the drain equal their values of the cycle before
       whenever the strobe is high would fail at every write that differs from
       the access before it on today's RTL. Gaylord-CMU specification, section
       9.1 keeps its statement that the design has no multicycle path.
     - Run R5 uses the register, so no assertion is written. It is needed only
       if a multicycle path is proposed again
   * - W6. The change leaves the other paths from the drain into ``u_cfg``.
       The worst ``u_cfg`` endpoint at detailed placement in run T2d is
       ``credit_errors[26]`` at -40.0 ps, from ``u_drain.credit_error[0]``
       through 235 ps of buffered wire and about 585 ps of the 32-bit count.
       PACKET_COUNT takes ``pkt0_valid`` and ``pkt1_valid`` from the drain's
       port registers across the strip in the same way, and ``reg_rdata``
       reaches the held read data in one cycle.
     - low
     - Register ``credit_error`` and the two packet valids beside ``u_cfg``.
       A counter then counts a cycle later, which the sample window of
       Gaylord-CMU interface, section 6.1 allows. Report the held read data's
       endpoints on their own.
     - Run R5: the CREDIT_ERRORS and PACKET_COUNT reads of every bench run
       pass, and fail in all twelve runs when the copies of port 1 are not
       counted. The ``u_cfg`` endpoints at SS have not been timed
   * - W7. Gaylord-CMU specification, section 8.2 gives the access in three
       cycles, with the drain's write in the first and its read data in the
       second, and section 6.4 counts the two-cycle hold from the cycle in
       which a limit write reaches the core. ``output_tb`` reads a drain
       register two cycles after it drives the address. A scratch copy failed
       ``output_tb`` random, last_credit, core_reset and first_cycle that way
       (for example "destination 0 has 4 outstanding after every credit
       returned"), and passed them with reads three cycles after the address
       and the write stage of W3.
     - low
     - Section 8.2 gives four cycles for a drain access with the drain's
       write in the second, section 6.4 counts w from the cycle of the
       drain's registered strobe, and ``output_tb`` reads three cycles after
       the address.
     - Run R5: ``make unit``, with the ``output_tb`` reads three cycles after
       the address. The bench before the change fails ``output_tb`` random,
       last_credit, core_reset and first_cycle on the changed RTL

The review also worked the following and found them safe. The limit register,
the two-cycle pick hold and the margin all take the one registered strobe, so
the hold still ends when the margin has the new limit, and a lowered limit
applies to every later pick. In the scratch copy the limit write hold still left
exactly two cycles, with the held picks 13 edges after the request against 12
today and well before the acknowledge. A credit return beside a limit write is
counted in the drain as before. A flush is a write to CONTROL in ``u_cfg`` and
keeps its timing, and no access starts until the one before has been
acknowledged, so a drain write can neither pass nor trail a flush. A write still
takes effect before ``cfg_ack`` rises, and a read still samples within the
access. The acknowledge now rises at most 7.5 ns after the port side raises its
request, against 6.6 ns today, both before the second clk_cfg edge after it, so
the worst access in clk_cfg cycles is unchanged. In the scratch copy the slowest
timed access of ``test=directed`` rose from 14 to 15 cycles of clk_cfg (the
first access after its section at a 40 ns core clock), and every other run
stayed at 11. After a configuration reset drops a request, the acknowledge of an
access already started falls at most 7.5 ns later (6.6 ns today). That is before
the clk_cfg edge 10 ns after the drop, which is the first sample that a request
after the shortest configuration reset (3 cycles) can use, so no stale
acknowledge is taken. A core reset during a drain access clears the stages, and
the access is served again after it. A limit write may then land once in the
reset and once after it, as today, which is harmless. The synchronizers, the
crossing's constraints and the nets over the bank (Gaylord-CMU specification,
section 11.4) do not change.

The review did not check the following. The read select paths from
``reg_address`` and the path from ``reg_rdata`` to the held read data were not
in the reports at hand and were not timed. The skew between the new registers
and ``u_cfg`` after the tree and hold on the new paths were not estimated. The
clock-domain crossing check, gate-level simulation and the four-state check
were not run with the change. The one-cycle reset of both in W3 and the
configuration reset margin were worked by hand and not simulated, and no unit
bench was rewritten beyond the scratch read latency.
