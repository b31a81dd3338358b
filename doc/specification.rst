=========================
Gaylord-CMU specification
=========================

1. Design
=========

Gaylord-CMU is the atom-to-mesh charge-mapping unit of the molecular dynamics
node ASIC. It spreads the charge of each atom of a home box onto the 4x4x4 mesh
points around it with cubic B-spline weights, and ships the 64 contributions as
128-bit packets to the home node or to one of its seven plus-side neighbors. Each
node chip places two instances, one for each half of its particle store.

The block is hardened on ASAP7 as one flat macro (level and top module ``cmu``)
with ten ``fakeram_256x128`` SRAMs. The plan estimated about 50,000 cells, and
synthesis gives 76,654 (run P2, section 3). The block must close at 943 ps
(1.06 GHz) at the SS corner (0.63 V, 100 C). Data flows one way along the
long axis of the strip::

    atom port (north) -> intake -> spline unit -> 8 lanes -> ownership split
      -> packing register file -> 10 queue SRAMs -> drain -> 2 packet ports (south)

An atom gives 64 contributions of 32 bits, which is 16 packets. At the target
rate of one atom every 8 cycles the block ships two packets per cycle, the full
rate of its two packet ports, so the output side has no spare bandwidth. The
throughput must be at least 95% of that rate on a uniformly filled box without
back-pressure. An atom's last contribution must reach the register file no more
than 24 cycles after the atom is accepted.

Ports, registers, formats and transfer rules are specified in Gaylord-CMU
interface.

2. Function
===========

The atom word, the contribution and the packet are defined in Gaylord-CMU
interface, section 3. The arithmetic below is exact, and the reference model
follows it bit for bit.

2.1 Weights
-----------

For one dimension let F be the 16 fraction bits of the position (0 to 65535),
f = F / 2^16, and let the integer part be floor. Offset i (0 to 3) applies to
mesh index floor + i with the cubic B-spline weight::

    w0 = (1 - f)^3 / 6
    w1 = (3f^3 - 6f^2 + 4) / 6
    w2 = (-3f^3 + 3f^2 + 3f + 1) / 6
    w3 = f^3 / 6

Each weight is a 16-bit unsigned fraction W_i = floor(w_i * 2^16 + 1/2), rounded
from the exact rational value to nearest with ties up. The weights are not
renormalized, so their sum can differ from 2^16 (it is 65,537 at F = 0). In
integer form, with N_i = 6 * 2^48 * w_i::

    N0 = (2^16 - F)^3
    N1 = 3F^3 - 6 * 2^16 * F^2 + 4 * 2^48
    N2 = -3F^3 + 3 * 2^16 * F^2 + 3 * 2^32 * F + 2^48
    N3 = F^3
    W_i = floor((N_i + 3 * 2^32) / (6 * 2^32))

The largest weight is 43,691 (W1 at F = 0).

2.2 Products
------------

rne(v, s) denotes v / 2^s rounded to the nearest integer, with a tie going to the
even integer. With the charge q as a 24-bit two's-complement integer::

    QW_i   = rne(q * Wx_i, 16)             signed, fits in 24 bits
    WYZ_jk = rne(Wy_j * Wz_k, 16)          unsigned, fits in 16 bits
    V_ijk  = sat23(rne(QW_i * WYZ_jk, 16))

sat23 clamps to the range -2^22 to 2^22 - 1. It can't be reached from legal
inputs. The largest magnitude is at q = -2^23 with every weight at 43,691, where
QW = -5,592,448, WYZ = 29,128 and V = -2,485,608, against a limit of 4,194,303.
The saturation branch and its mutants are therefore excluded from coverage, with
this bound as the reason.

2.3 Ownership and index
-----------------------

Point (i, j, k) has mesh indexes gx = floor(x) + i, gy = floor(y) + j and
gz = floor(z) + k. A node owns indexes 0 to 7 in each dimension, and an index of
8 or more belongs to the plus-side neighbor in that dimension. The plus-side bits
px = (gx >= 8), py = (gy >= 8) and pz = (gz >= 8) select the destination, and the
local indexes are lx = gx - 8px, ly = gy - 8py and lz = gz - 8pz. The 9-bit local
index of the contribution is lx + 8ly + 64lz.

Every one of the 64 points gives a contribution, including points whose value is
zero. The number of contributions of an atom to a destination therefore depends
only on its integer positions. In one dimension with integer position p, the
count on the home side is max(0, min(4, 8 - p)) and the rest go to the plus side.
n_D, the atom's count for destination D, is the product of the three
one-dimension counts on the sides that D names.

2.4 Out-of-range atoms
----------------------

An atom whose integer position is 13 or more in any dimension would reach index
16, which no node owns. It is accepted, dropped whole and counted in DROP_COUNT.
A dropped atom passes down the pipeline as an atom with no contributions and
keeps its box flags, so a box-end on it still closes the box. It is spaced like
any other atom by rule a of section 4.3.

3. Units
========

Each unit is one module in ``rtl/``. The units are listed below with the
planning estimate of their cells and the count in the synthesis statistics
of the frozen RTL (run T1, commit 22b0b2f), grouped as the estimate is. The
units add up to 86,045 cells and the ten SRAMs, against about 50,000 cells
planned. Sign-off counts 86,010 cells in the synthesized netlist (run T1).

.. list-table::
   :header-rows: 1
   :widths: 15 25 34 12 14

   * - Unit
     - Module
     - Function
     - Estimate
     - RTL freeze (T1)
   * - Intake
     - ``cmu_intake``
     - input register, range check, box flags, ``atom_ready``
     - in spline
     - 201
   * - Spline unit
     - ``cmu_spline``
     - weights for x, y and z, q*wx and wy*wz products
     - 11,000
     - 22,281
   * - Sequencer
     - ``cmu_sequencer``
     - stencil order, lane groups, admission
     - in lanes
     - 6,059
   * - Lane
     - ``cmu_lane`` (8)
     - q*wx*wy*wz, rounding, saturation
     - 16,000 with sequencer
     - 8 x 1,602 = 12,816
   * - Arithmetic
     - ``cmu_booth_encoder``, ``cmu_multiplier``, ``cmu_prefix_adder``
     - radix-4 Booth recoding, carry-save multiplier tree, Kogge-Stone adder
       (the squarers are written out in ``cmu_spline``)
     - in users
     - in users
   * - Split
     - ``cmu_split``
     - index and destination of each point, one broadcast register and one
       hit byte per destination
     - 17,000 with slices
     - 3,860
   * - Register-file slice
     - ``cmu_rf_slice`` (8)
     - rank and count, slot offsets, slots, tail, handoff
     - in split
     - 7 x 3,294 + 2,787 (home) = 25,845
   * - Queue
     - ``cmu_queue`` (10)
     - write stage, SRAM pointers and level, one stage of each read bus
     - 6,000 with drain and home selection
     - 10 x 718 = 7,180, SRAMs not counted
   * - Home selection
     - ``cmu_home_select``, ``cmu_home_target`` (2)
     - home queue choice, placed in channel 1
     - in queues
     - 931
   * - Drain
     - ``cmu_drain``
     - queue arbiter, credits, packet ports
     - in queues
     - 4,832
   * - Register port
     - ``cmu_cfg``, ``cmu_cfg_port``, ``cmu_cfg_regs``
     - handshake, crossing, register map, counters, flush
     - small
     - 1,246
   * - Wrappers and top
     - ``cmu_sram``, ``cmu_clock_gate``, ``cmu_sync``, ``cmu``
     - SRAM, clock gate and synchronizer cells, resets, port wiring
     -
     - 794

Each group is over its estimate, for the reasons below. No function was cut
and nothing was added to meet or to reach an estimate.

* The spline unit is twice its estimate because it holds three squarers,
  three cubes, five multipliers and the exact rounding of twelve weights,
  mapped as Booth recoders, carry-save trees and Kogge-Stone adders of small
  cells.
* Lanes and sequencer are 18,875 cells against 16,000. The sequencer keeps a
  committed count and a held count for every destination for admission
  (section 6.2), which the estimate did not hold.
* Split and slices are 29,705 cells against 17,000. The split keeps one
  broadcast register per destination, 2,112 flip-flops in all, so that each
  slice is fed from its own copy, and every slice keeps its slots in
  flip-flops behind clock gates, with wide AND-OR selection into the handoff
  register.
* Queues, home selection and drain are 12,943 cells against 6,000. Every
  queue holds a 128-bit write stage and two 128-bit AND-OR read stages, and
  the drain keeps its own packet counts, the credit counters and two
  132-bit port registers.

4. Pipeline
===========

4.1 Lane groups and stencil order
---------------------------------

The block has eight lanes in two groups of four (lanes 0 to 3 form group 0,
lanes 4 to 7 group 1). Accepted atoms alternate between the groups, and each
group spreads one atom over 16 traversal cycles (t = 0 to 15). Acceptances are at
least 8 cycles apart, so one atom enters every 8 cycles and the shared q*wx
multiplier and the four wy*wz multipliers of the spline unit never serve both
groups at once. In traversal cycle t, lane l of the group takes the point::

    i = t div 4        (x offset)
    j = l              (y offset)
    k = t mod 4        (z offset)

Two groups are used because a neighbor queue takes one packet, four
contributions, per cycle. An atom with floor(x) = 7 and floor(y), floor(z) of 4
or less sends 48 contributions to the x neighbor. One group of four lanes never
exceeds that rate by itself, and the excess bound of section 4.4 limits what the
two groups together leave in a slice.

4.2 Latency
-----------

Edges are counted from E0, the clock edge at which ``atom_valid`` and
``atom_ready`` are both high and the intake register loads. The spline unit
forms the weights at E1 to E3 and delivers four product beats at E4 to E7
(beat b carries QW_b and the four WYZ values of z offset k = b). The group keeps
them for its traversal. For traversal cycle t the lane operand register loads at
E(5+t), the lane product register at E(6+t), the broadcast register (rounded and
saturated value, index, destination) at E(7+t), and the register file is written
at E(8+t). The operand register holds QW and the Booth digits of WYZ (51 bits),
so the beat select and its fanout stay out of the multiply cycle. The product
register holds the upper 24 bits of the product in carry-save form, with the
carry and the tie flag of the low 16 bits (50 bits), so the final add, rounding
and saturation follow the register.

The latency to the last register-file write adds up as follows.

======================================================= ======
Step                                                    Cycles
======================================================= ======
Weights (f^2, f^3, polynomial, rounding), E1 to E3      3
First products, E4                                      1
First lane operands, E5                                 1
Traversal of one group, lane products E6 to E21         16
Final add, rounding, saturation, index, E22              1
Register-file write, E23                                1
Total, against a limit of 24                            23
======================================================= ======

Every wait happens before acceptance, so the lanes and the slices never stall and
every atom takes exactly 23 cycles. The spare cycle is kept for a unit that needs
a second pipeline stage. Every multiplier must close in one cycle at SS. The
fraction squares are folded squarers of AND terms in nine rows, and every other
product is a radix-4 Booth tree. All are reduced in carry-save form and end in a
Kogge-Stone adder.

4.3 Admission
-------------

An atom is admitted only when all of the following hold.

a. At least 8 cycles have passed since the last acceptance.
b. The excess bound of section 4.4 holds for every neighbor destination.
c. Every queue has room (section 6.2).
d. The atom's writes do not pass a padding. Admission is held while a padding
   is pending or a flush request is being taken (section 7).
e. The core is not in reset.

With these rules the lanes and the slices never stall, and a full queue under
router back-pressure holds ``atom_ready`` low instead of stopping the pipeline.
Home takes up to eight contributions and two packets per cycle, so rule b has no
home term.

4.4 Excess bound
----------------

A neighbor slice hands off one packet per cycle whenever it holds a complete
one. Let B be the contributions stored in the slice at the start of a cycle, d
the contributions written in the cycle and E = max(B - 3, 0) the slice's excess.
Over one cycle the excess follows the Lindley bound::

    E' <= max(E + d - 4, 0)

If B + d >= 4, a packet leaves and B' = B + d - 4, which with B - 3 <= E gives the
bound. Otherwise B' <= 3 and E' = 0.

At most two atoms write in any cycle. An atom accepted at edge m writes at edges
m + 8 to m + 23, so the atom before the one in flight has made its last write by
m + 15, before the first write of the new atom at n + 8 >= m + 16. In a cycle in
which an atom writes to neighbor D it writes c_D contributions, the number of its
y offsets on D's side, and c_D <= 4. Admission keeps E <= 4 after every cycle,
and then:

* A cycle without a writer gives E' <= max(E - 4, 0) = 0.
* A cycle with one writer has d <= 4, so E' <= E. It can't raise the excess.
* A cycle in which both atoms write raises it by at most
  p_D = max(c_new + c_old - 4, 0).

With E <= 4, B + d <= 11 in every cycle. After the handoff at most 7
contributions stay, one complete packet waiting and up to three in the open
packet, which fit the eight slots of a slice (section 5).

The atom is evaluated for acceptance at edge n, s = n - m >= 8 edges after the
last acceptance at edge m. Its traversal cycle t is written at edge n + 8 + t,
in the same cycle as traversal cycle t + s of the atom in flight, so only
t = 0 to 7 can meet it. In each dimension a = clamp(8 - floor, 0, 4) is the
first offset on the plus side. For neighbor D = (Dx, Dy, Dz)::

    X(i)        = Dx ? i >= ax : i < ax
    Z(k)        = Dz ? k >= az : k < az
    c_D         = Dy ? 4 - ay : ay
    active_D(t) = X(t div 4) and Z(t mod 4) and (c_D != 0)

A dropped atom is never active, and the atom in flight is not active beyond
t + s = 15. A level L starts at EXCESS_D and is stepped for t = 0 to 7. It is
cleared in a cycle in which neither atom is active, raised by p_D in a cycle in
which both are, and left as it is otherwise. The atom is admitted only if
L <= 4 at every t for every D. Split at the cycles without a writer, this means
that the first segment needs EXCESS_D + p_D x (cycles with both) <= 4 and every
later segment needs p_D x (cycles with both) <= 4.

EXCESS_D (3 bits, 0 to 4) bounds the excess just before the write window of the
atom being evaluated. Reset clears it, and at every edge it is updated as
follows.

* At an acceptance it takes CANDIDATE_D, the level L after t = 7.
* Otherwise, if the shift just evaluated was s >= 8, it moves on by one cycle of
  the atom in flight, to max(EXCESS_D - (4 - c_old), 0) if that atom is active
  at t = s and to 0 if not.
* Otherwise it holds.

The RTL loads EXCESS_D, the profile of the last atom and the group one edge
after the acceptance edge, from a registered accept strobe, to keep the port
input delay away from them. No decision reads them in that cycle, because the
next acceptance is at least eight cycles away, so the behavior is as stated
above. Padding never raises the excess, so it needs no update. The sequencer unit bench
checks that the RTL accepts every atom in exactly the cycle of the reference
model on 12,000 atoms (2,000 and 4,000 atoms, seeds 1 and 2, run record M1).

4.5 Decision timing
-------------------

``atom_ready`` is decided from registered stages of the atom on the port,
because a decision straight from ``atom_data`` does not fit behind its 380 ps
input delay. The atom must stay stable while ``atom_valid`` is high and
``atom_ready`` is low. Every input of rule b except EXCESS_D stays fixed while
the atom waits, and s advances by one per cycle, so each stage works for the
shift of its own target edge. For acceptance at edge n the stages are registered
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Stage
     - Edge
     - Work
   * - Sample
     - every edge
     - Counts of offsets below index 8 and the range check of the atom on the
       port.
   * - Window
     - n - 3
     - Per neighbor and traversal cycle, whether both atoms or neither write,
       and p_D.
   * - Summary
     - n - 2
     - Cycles with both counted per segment, the room left in the first
       segment, a failure in a later segment, whether a cycle without a writer
       was seen, and the level of the last segment.
   * - Ready
     - n - 1
     - EXCESS_D against the room and the failure for every D, ANDed with rules
       a, c, d and e into the ready register. CANDIDATE_D is formed here.

An atom is therefore accepted no earlier than its fifth cycle on the port,
counting the cycles with ``atom_valid`` high and no acceptance. With a source
that is always valid this costs nothing, because the next atom waits on the port
through the 8-cycle spacing. ``atom_ready`` is the ready register ANDed with the
inverse of the intake's registered copy of the core reset (section 8.3), so it is
low in the first reset cycle. It is the one output that does not come straight
from a register.

5. Register-file slices
=======================

5.1 Slots and tail
------------------

The packing register file is distributed as one slice per destination, each
beside its queue SRAMs. A slice has eight 32-bit slots in two halves of four and
a 3-bit tail T. The open packet is half T[2], and its occupancy p is T[1:0]. In
every cycle the lanes whose broadcast point belongs to the slice get a rank r
(0 to n-1 in lane order 0 to 7), and the lane of rank r writes ring position
(T + r) mod 8. The tail advances by the count n.

The split decodes the destinations into one hit byte per destination (bit l set
when lane l has a point for it), and each byte runs only to its slice. The slice
computes rank and count from its byte, which keeps these signals off the wires
over the SRAM bank. The split also keeps one copy of the broadcast words (index
and value of all eight lanes) per destination, so that each copy is placed
near its slice instead of one register driving the slot muxes of all eight
slices. A copy loads, per group of four lanes, only in a cycle in which some
lane of the group has a point for its destination, and a slice reads only the
words of the lanes that hit it. A slice also keeps the eight offsets (p - T) mod 8 in
registers, loaded with the tail, and slot p takes the hitting lane whose rank
equals offset p. The rank compare, the tail update and the slot write therefore
all start from registers. The flags that choose between old slot contents and
lane words for the handoff, and a neighbor's choice of handoff half, are
registered from the next tail in the same way.

A packet whose four slots are full is handed to an output register in the same
cycle, taking old slot contents for positions below T and lane values above, so
its slots can be refilled at once. Without the same-cycle handoff home could not
take eight contributions per cycle after a misaligned cycle, and the rate would
fall to about 75% (planning estimate).

The handoff registers are read only together with their valid flags, so their
clock gates may open more often than a packet completes. Each gate opens in
every cycle in which a lane hits the slice, the pad command arrives or a
packet waits, which is decoded from registers alone. A clock gate is clocked
a subtree ahead of the registers behind it, and an enable through the rank
logic missed setup by about 280 ps after the clock tree (run R1).

Rank, tail update and slot write are single-cycle. The register file stays in
standard-cell flops and has no multicycle or false path. Its report gives the
cell area and the worst setup slack at SS for three port groups: write (paths
ending at slot and tail flops), read (paths ending at the handoff registers) and
queue write (handoff registers to the queue's write stage, and the write stage to
the SRAM inputs).

5.2 Home slice
--------------

The home slice has two handoff registers, and handoff bit h carries the packet
of slots 4h to 4h+3. Up to two packets complete in one cycle (n <= 8, p <= 3).
The last slot of a home packet is always handed off in the cycle in which it is
written, so home has no flops for slots 3 and 7.

5.3 Neighbor slice
------------------

A neighbor slice has one handoff register and a ``waiting`` flag. When the flag
is set, one complete packet waits in half ~T[2], opposite the open packet. The
slice stores at most 7 contributions, one waiting packet and up to three in the
open half, and keeps all eight slot flops because a waiting packet can hold
slots 3 and 7. Its cases are listed below, with n lane writes.

.. list-table::
   :header-rows: 1
   :widths: 12 12 34 42

   * - ``waiting``
     - p + n
     - Handoff register takes
     - After the edge
   * - 1
     - 0 to 3
     - the waiting packet as stored, with no lane merge
     - ``waiting`` clears.
   * - 1
     - 4 to 7
     - the waiting packet as stored, with no lane merge
     - The open half becomes the waiting packet, and the spill (at most 3) goes
       into the freed half, which is written at the edge at which it is read.
   * - 0
     - 4 to 7
     - the open half, merged with lane values
     - ``waiting`` stays 0.
   * - 0
     - 8 to 11
     - the open half, merged with lane values
     - The other half is complete and kept, ``waiting`` is set, and the
       remaining p + n - 8 (at most 3) wrap onto the first half.

T advances by n in every case, and the excess bound keeps p + n <= 7 while a
packet waits. The handoff half is T[2] XOR ``waiting``, and lane merging is off
while ``waiting`` is set. A waiting packet therefore always leaves first, a slice
hands off at most one packet per cycle, and packets to one neighbor stay in
order.

5.4 Padding in a slice
----------------------

No lane writes reach a slice in a pad cycle. On a pad command a slice with
p > 0 hands off its open packet with zero in the empty slots, and T moves to the
next half boundary. A slice with p = 0 hands off nothing, so a packet never
holds padding alone.

A neighbor slice with a waiting packet hands that packet off first. If p > 0,
the zero-padded open packet becomes the new waiting packet and leaves in the
next cycle. If p = 0, ``waiting`` just clears. Because a padded packet can stay
in the slice for one more cycle, a pad cycle can leave an excess of one, which
the excess bound of section 4.4 does not count. The first register-file write
of a later atom must therefore come at least 3 cycles after the last write
before the padding. Holding admission while a padding is pending (section 7)
keeps a wider gap.

6. Queues and drain
===================

6.1 Queues
----------

Each SRAM is one queue of 256 packets. The queues are numbered as below, and the
numbers are used by QUEUE_LEVEL.

===== ============= ================ ========
Queue Destination   Code             Capacity
===== ============= ================ ========
0-2   home          0                511 over three SRAMs
3     x             1                256
4     y             2                256
5     z             4                256
6     xy            3                256
7     xz            5                256
8     yz            6                256
9     xyz           7                256
===== ============= ================ ========

A slice's handoff register loads the write stage of its queue in the next cycle,
and the stage writes the SRAM a cycle later. The stage is placed beside the SRAM
because a slice's handoff registers can be far along the strip from it. Home
packets go round-robin over queues 0, 1 and 2, skipping a full one, and two home
packets in one cycle go to two different queues. The choice is made by
``cmu_home_select`` (instance ``u_home_select``), which is placed in channel 1.
It computes the two targets twice, in two instances of ``cmu_home_target``, which
synthesis maps as a unit of its own so that the copies stay apart. One copy
drives the data multiplexers, whose selects reach 128 loads each and are
buffered along the unit's column. The other drives the write valids, which gate
the queues' write clocks and cross the strip to the drain's write stage flags.
In run T4 the valids were taken from the end of the select buffering, 13
repeaters in series, and the drain's flag missed setup by 375.9 ps at SS after
hold repair. The copies are equal by construction, and a sequential equivalence
check of the unit against its single-copy form passed (run H1).
A queue write takes priority over a read of the same SRAM. The drain never picks
a queue whose write stage holds a packet, which it knows from the stage register
at the start of the cycle. The level and the full and empty flags count a packet
when it enters the stage, so home selection sees it at once. They count a read
in the cycle after the pick, from the queue's registered read select
(``read_select``), so that the pick across the bank ends in that register alone.
A packet therefore counts in the level from the cycle after it enters the stage
until the cycle in which it is on its packet port. In every cycle the level
equals the drain's count of the packets in the SRAM (section 6.3), plus the
packet in the write stage, plus the packet in the read select. A packet that
enters while the read select holds a read of the same queue leaves the level
and the full register unchanged.

The packet in the read select has already been read from the SRAM, so two
signals leave it out. The full output that home selection sees is the full
register gated by the read select, so a queue of 256 whose oldest packet is in
the read select takes the next write, and its level stays at 256 with the full
register set. The chip enable leaves out the cycle after the pick of the last
packet (section 6.3). Both equal in every cycle the signals that a count from
the pick gives. The empty flag serves only STATUS bit 2 and is not gated, so
the bit rises in the cycle after the last packet is on its port.

6.2 Queue room
--------------

For each destination D the sequencer keeps COMMITTED_D, in contributions. It
rises by n_D one edge after an acceptance edge and falls by 4 for each packet
read out of the queue. The late count keeps the accept strobe, which follows
the port input delay, away from the counters, and it is safe because the next
decision comes at least six cycles later. At the edge that issues a pad command, one cycle before the slices
pad, it is rounded up to a multiple of 4 after that cycle's reads. An atom is
admitted only if, for every destination::

    COMMITTED_D + n_D + 3 <= 4 * CAPACITY_D

The limit is 2,041 contributions for home and 1,021 for a neighbor. The term 3
reserves the queue entry that a later padding of the partial packet needs. Home
is held to 511 packets so that at most one home SRAM can be full and two home
packets per cycle always find two places. The check uses the counts of the cycle
before acceptance, which is safe because reads only lower them and no padding
falls between, since admission is blocked while one is pending.

6.3 Drain
---------

In each cycle port 0, then port 1, picks the next queue after its own last pick,
in round-robin order over the ten queues, that holds a packet, has an empty write
stage, is not taken by the other port, and whose destination holds a credit.
The drain registers the write-valid of every queue itself and counts the packets
in each SRAM from these flags and its own picks, so that a pick starts from
registers beside the drain and crosses the bank only once. The queues' empty
flags give only the status. A pick in cycle c reads the SRAM at E(c+1), and the
read data passes the read bus into the port register at E(c+2). The SRAM of a
queue that holds a packet and is not written reads its oldest packet in every
cycle, picked or not, and only a picked read passes the read bus stage. Chip
enable and address therefore come from registers beside the SRAM, and the pick
reaches only the queue's read select register, which drives the read bus stage
and counts the read in the level and flags a cycle later (section 6.1). The
chip enable is ``written | ~empty & ~(read_last & level_one)``, where
``read_last`` is the read select and ``level_one`` a level of 1, so the SRAM
reads nothing in the cycle after the pick of a queue's last packet. The price is an SRAM
read in every cycle in which a queue holds a packet that is not picked, for
example while its destination has no credit. Each
``cmu_queue`` contains one AND-OR stage of each of the two read buses. The
stages are chained from queue 0 to queue 4 and from queue 5 to queue 9, and the
two chains are ORed at the drain. ``pktN_valid``, ``pktN_dest`` and ``pktN_data`` are register outputs, and
each packet is on the port for one cycle.

Round-robin over the ten queues rather than over the eight destinations is used
because home carries 54% of the traffic, and the destination order gave about 85%
of the target rate (planning estimate). Packets to one neighbor leave in order.
Home packets may leave out of order across its three queues.

6.4 Credits
-----------

For each destination the block keeps LIMIT_D (written through CREDIT_LIMIT) and
OUTSTANDING_D, the packets presented on a packet port less the credits returned.
A queue of destination D may be picked only while::

    OUTSTANDING_D + PICKED_D + picks_D <= LIMIT_D

PICKED_D counts packets picked and not yet presented, and picks_D is the number of
picks to D in the cycle. When both ports pick home, port 1 therefore needs a
second home credit. Outstanding packets never exceed the limit in force when
they were picked. A core reset clears PICKED_D, so
packets that it removes from the drain never count. A credit return that would
take OUTSTANDING_D below zero is ignored and counted in CREDIT_ERRORS. Because
the limit is a level and not a count, repeating a CREDIT_LIMIT write is harmless.

The credit flags of a cycle are registered in the cycle before, from a margin
LIMIT_D - OUTSTANDING_D that is itself one cycle old, less the packets on the
ports, in the read stage and picked in that cycle. The timing that follows is
listed below, for a credit pulse on ``crdN_valid`` in cycle c and a limit write
whose strobe is in the drain's write stage register in cycle w (section 8.2).

=============================================== ============
Event                                           Cycle
=============================================== ============
Return held in the credit input register        c + 1
OUTSTANDING_D lowered                           c + 2
Margin register holds the return                c + 3
First pick that can use the credit              c + 4
Its packet on the port                          c + 6
Picks to D held after a limit write             w + 1, w + 2
=============================================== ============

The hold lasts until the margin register has the new limit. Home carries about
1.07 packets per cycle, so at full rate its limit must cover about 1.07 times
the round trip in cycles, from a pick to the first pick that its returned
credit allows.

7. Padding
==========

A box-end atom closes the box, and every partial packet of the box is padded
and handed to its queue. A flush command from the register port does the same
for the atoms accepted before the request reaches the core, without closing the
box. A padding is pending from the acceptance edge of a box-end atom, or from the
edge after a flush request reaches the core, and no atom is admitted while it is
pending.

The pad command is issued once the last atom accepted has made its last
register-file write at its E23, so the slices pad at its E24, one cycle after
that write. COMMITTED is rounded at E23 (section 6.2). With no atom in flight the
command is issued in the cycle after the padding becomes pending. A flush
request that arrives in the cycle that issues the command is covered by it. A
flush and a box-end that cover the same atoms give one padding, and a second
padding of a slice already padded hands off nothing.

Because admission waits for the pad command, the first atom of the next box is
accepted no earlier than 25 cycles after a box-end atom (its E25). Rule d alone
would allow 18 cycles, which is the reference model's minimum.

8. Clocks and resets
====================

8.1 Clocks
----------

The block has two clocks, listed below with their SDC names.

=========== ====================== ======= ================= ================
Clock       func                   shift   Setup uncertainty Hold uncertainty
=========== ====================== ======= ================= ================
clk_core    943 ps                 10 ns   28 ps             8 ps
clk_cfg     5.0 ns, asynchronous   10 ns   28 ps             8 ps
=========== ====================== ======= ================= ================

Every register of the core domain, the register map included, is on clk_core.
clk_cfg runs only the port side of the register-port crossing.

8.2 Crossings
-------------

The register port reaches the core through a handshake crossing. The request
and the acknowledge each pass a two-flop synchronizer (``cmu_sync``), and the
request fields and the read data are held beside them. Counters are sampled in
the core domain when the request arrives. The drain stands at the other end of
the strip from ``u_cfg``, so it registers the write strobe, address and data
once beside itself, and its read data register (``reg_rdata``) is loaded a cycle
after its read select. After the fields are loaded, the core takes three cycles
for a register of ``u_cfg`` and four for a register of the drain (addresses
0x08 to 0x21), as listed below.

===== ============================================ ============================================
Cycle Register of ``u_cfg``                        Register of the drain
===== ============================================ ============================================
1     write performed, read value registered       strobe, address and data registered beside
                                                   the drain
2                                                  write performed, read select registered
3     read data held, acknowledge raised           read data registered in ``reg_rdata``
4                                                  read data held, acknowledge raised
===== ============================================ ============================================

No access starts while any of the four cycles is in progress, so a drain
access is performed once and its held read data does not change while the
acknowledge is high. The drain's write strobe register is cleared by the reset
of both domains, as the limits are, so that a write met by a reset of both is
never performed after it. The packet valids and the credit errors come from the
drain and are registered beside ``u_cfg`` before PACKET_COUNT, CREDIT_ERRORS and
STATUS bit 3 take them, a cycle after the ports. The port side forwards a new
request only after the acknowledge of the previous one has fallen. An
acknowledge left over from a request cut short by a configuration reset falls
within 7 clk_core cycles of the crossing request's fall, so at the rated periods
it has fallen before the port side, out of its reset, samples a new request, and
it is never taken for a new one. At a clk_core period longer than the rated one
the same holds only if the requester keeps ``cfg_req`` low from the fall of
``rst_cfg_n`` until 8 clk_core cycles after it rises (Gaylord-CMU interface,
section 7).
Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one clk_core period and released from
hold with ``set_false_path -hold``. Clock groups are not used, so that every
crossing stays timed.

8.3 Resets
----------

``rst_core_n`` and ``rst_cfg_n`` are active low. Each passes a plain two-flop
synchronizer on its own clock, and all logic uses a synchronous reset from it,
because ASAP7 has no scan flop with an asynchronous reset. The synchronized core
reset and the both-domain reset cross the strip, so every core unit that takes
them registers each of them once and uses only its own copy. There are 27 such
registers: one in each of the intake, the spline unit, the sequencer, the split,
the eight slices, home selection and the ten queues, and two in each of the
drain and the core side of the register port. A reset must be held for at least
4 cycles of its clock with that clock running. The core domain enters reset at
the third or fourth rising edge of clk_core after ``rst_core_n`` falls and leaves
it at the third or fourth edge after the pin rises. The clk_cfg side of the
register port enters reset at the second or third rising edge of clk_cfg after
``rst_cfg_n`` falls and leaves it at the second or third edge after the pin
rises. Every state that only a reset of both domains clears is in clk_core. ``rst_cfg_n`` therefore also passes a second
synchronizer on clk_core, and the both-domain reset is the AND of the two
synchronized resets in clk_core. ``rst_core_n`` is not synchronized into
clk_cfg. For a reset of both domains the two pins must be low together for at
least 4 clk_cfg cycles and 2 clk_core cycles (20 ns at the rated periods).

Resets whose low periods are at least 2 clk_core cycles apart at the pins are
resets of one domain each (Gaylord-CMU interface, section 7), so the two
clk_core synchronizers, ``u_core_reset_sync`` and ``u_cfg_reset_core_sync``,
must never take both pins low at one edge. Let one pin rise at t and the other
fall at t + S, with S at least 2 x 943 = 1,886 ps. Each edge reaches the D pin
of its first synchronizer flop after its path delay; counted against the clock
arrival at each flop, the two edges are S - d apart there, where d is the
rising pin's path delay less its flop's clock arrival, less the same for the
falling pin. One clock edge takes both pins low only if it falls inside both
flops' sampling windows, so only if S - d is less than the window w, the
flop's setup time plus its hold time: at most 92.2 ps over the library's tables
for the synchronizer flop (SDFHx1) at every corner and threshold voltage. A
first flop that goes metastable resolves to either value at that same edge, so
it adds nothing. The rule therefore allows the two paths a skew d of up to
2 x 943 - 92.2 = 1,793.8 ps, either way.

The constraints hold each path from its pin into its clk_core synchronizer to
core_period - core_budget = 565.8 ps, less the flop's setup time: ``rst_core_n``
by its pin bound of one core period behind its input delay of 40%, and
``rst_cfg_n`` by a ``set_max_delay`` of its own to ``u_cfg_reset_core_sync``,
which counts from clk_cfg and so adds the same 565.8 ps to the pin's input
delay of 2.0 ns. The pin's own bound of one clk_cfg period, which keeps its
clk_cfg synchronizer, would allow that path about 3 ns. Hold is released on
both paths, so neither is taken as shorter than 0, and d is at most 565.8 ps
plus the difference of the two flops' clock arrivals, which is at most the
clk_core tree's skew. In shift, at 10 ns, each pin's bound of one shift period
behind its input delay of 40% holds both paths under 6 ns against an allowed
skew of 2 x 10,000 - 92.2 = 19,907.8 ps, and no bound of its own is needed.

The effect of each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - Core alone
     - Empties the intake, spline unit, lanes, slices, handoff registers, queue
       write stages and pointers, and the drain, and drops both ``pktN_valid``. Clears COMMITTED,
       PICKED, the flush request and the counters of the core reset class.
       ``atom_ready`` is low from the first reset cycle. Credit limits, outstanding
       counts and the crossing's acknowledge and held data are kept.
   * - Configuration alone
     - Returns the port side of the crossing to idle with ``cfg_ack`` low. Every
       register of the map is kept, and the core goes on with the values it holds.
   * - Both
     - Everything above, and also clears the registers outside the core reset.

The registers outside the core reset are cleared only by a reset of both
domains. They are listed below with the reason for each.

=================================== ============================================
Register                            Reason
=================================== ============================================
CREDIT_LIMIT, CREDIT_OUTSTANDING    the router keeps its packets and returns
                                    their credits through a core reset
Credit input registers              returns during a core reset must count
CREDIT_ERRORS                       follows the credit state
Crossing acknowledge and held data  a read acknowledged before a core reset
                                    returns the value sampled before it
=================================== ============================================

The reset synchronizers and the 27 registered copies of the resets have no
reset, and ID is a constant.

9. Modes and scan
=================

9.1 Modes
---------

There are two modes. In ``func`` the scan enable is held at 0 by case analysis.
In ``shift`` it is held at 1, and both clocks run at 100 MHz from the tester.
Every flop is a scan flop. Clock gates are ``ICGx*`` cells behind
``cmu_clock_gate``, with SE tied to ``scan_en``, so every gate is open in shift.
The SRAMs are not on the chains.

The design has no multicycle path and no false path within one clock.

9.2 Scan chains
---------------

The netlist contains ``SDFHx*`` scan flops, each with SI tied low, and the RTL
ties ``scan_out`` low. The chains are stitched by location right after global
placement, before the scan enable tree and electrical repair, so that repair
buffers the new nets. ``scan_in[i]`` drives the SI pin of the first flop of
chain i, each QN drives the next SI, and the QN of the last flop replaces the
tie on ``scan_out[i]``.

A flop's clock is traced from its CLK pin back through clock gates and buffers
to ``clk_core`` or ``clk_cfg``. The clk_core flops are sorted along the strip
and cut into 15 regions of equal count, which become chains 0 (west) to 14
(east). The clk_cfg flops form chain 15. Inside a region the flops are taken
in columns 4 um wide, upward in one column and downward in the next, from the
east column to the west one. In this first order a chain ends nearest the west edge,
because its ``scan_out`` path carries the last flop's clock-to-output on top
of the wire to the port. No chain mixes clocks, so no lockup latch is
needed. Flops behind a clock gate share chains with free-running ones, which
is why hold in shift must be repaired with the scan enable free.

A chain must not end on the first stage of a synchronizer, because
``scan_out`` would then be timed from a flop that samples an asynchronous
input. The flops that may not end a chain are those named ``*meta*`` and those
of the reset synchronizers (``u_*reset*sync``). Note that synthesis names the
second stage of each synchronizer after its output net (``core_reset_n``, for
example), so both patterns match first stages only. The last flop of a region
that may end a chain is moved to its end. The chain report
(``reports/scan_chains.txt``) lists each chain's clock, length, first flop and
last flop.

Once the clock tree is built, each chain is ordered again along the tree
(``scan_restitch.tcl``, a stage of its own ahead of setup repair on the
tree). The links of the first order join flops of different leaves, and
where the next flop's clock comes later than the previous one's, the shift
path from QN to SI, which has no logic, misses hold: in run T2d 6,516 hold
buffers served scan inputs alone and 1,695 more a scan input beside other
loads, of 15,676. The chain keeps its members (the same regions of equal
count) and its lengths. Its flops are taken by the arrival of their clock
at FF, where hold binds, with placement parasitics, latest first, in steps
of 3 ps (``SCAN_ORDER_STEP_PS``), and within a step nearest first from
where the chain stands. Every link then runs toward a flop whose clock
arrives no later, give or take one step, and a scan flop's clock-to-output
at FF (about 29 ps) covers the step. The
same flops are kept off a chain's end. A chain now ends where its earliest
clock lies, not nearest the west edge; its ``scan_out`` path is timed in
the shift mode at 100 MHz. In run T4 the first order had 5,327 of 10,601
links whose capture clock came later at FF, by up to 28.1 ps; the new order
has 5,321, by at most 3.0 ps, for 29,680 um of link length against 20,302
um (``reports/scan_restitch.txt``). Run T3 took the order from SS and cut
the hold buffers that serve scan inputs alone from 6,516 to 3,431. Before
hold repair 2,835 scan inputs of T4 still had less than the 10 ps hold
margin at FF (2,737 in T3).

Every scan port stands on the west edge. Each chain but chain 0 therefore
starts and ends on one of the westmost clk_core flops (anchors, taken from
the west end before the regions are cut and counted in their chain's
length), and crosses the strip between them by flop-to-flop links, which
have the whole period in the func mode. A port path then carries only the
wire from the west edge to the nearest flops. In run T5, whose chains ran
from their ports to their regions, ``scan_in[14]`` missed its 40% budget by
89.8 ps and ``scan_in[13]`` by 68.8 ps after hold repair at SS, and T1's
sign-off found ``scan_out[12]`` 64.6 ps short. Restitched with anchors on
T5's database (run S3), the chains gain 28 links across the strip and go
from 20,722 to 39,209 um of link length (``reports/scan_restitch.txt``).

The lengths from run T3 (RTL a67f94a) are given below.

====== ========= ======= ==================================================
Chain  Clock     Length  Region
====== ========= ======= ==================================================
0      clk_core  702     west end, register port and synchronizers
1-13   clk_core  702-703 spline, lanes, SRAM bank, in order along the strip
14     clk_core  703     east end
15     clk_cfg   77      register port, clk_cfg side
====== ========= ======= ==================================================

The longest chain sets the shift length at 703 cycles (7.03 us at 100 MHz).
The clk_core chains must stay within 1% of their mean length.

Every SDFH stage gives QN, so a chain inverts at every flop. A bit shifted in
appears on ``scan_out`` after exactly as many edges as the chain has flops,
inverted when that number is odd. The tester must apply this inversion to the
expected values of every chain of odd length.

9.3 Scan checks
---------------

The floorplan check traces every chain from its ``scan_in`` port through
buffers to its ``scan_out`` port and fails when a chain is broken or branches,
when a scan flop is on no chain, when a chain mixes clocks, when a chain ends
on a synchronizer flop, or when the clk_core chains differ by more than 1%.

The scan shift simulation (``make scan``, with ``SCAN_DB`` naming the
database) writes the netlist from the database, simulates it with the ASAP7
cell models in Verilator and shifts every chain at once with ``scan_en`` held
high. Each chain is flushed with zeros and then takes a pseudo-random
sequence of its own. The simulation finds the delay at which each chain's
output matches its input, with the inversion above, and fails unless that
delay equals the chain length in the report. The lengths must also add up to
the scan flops of the netlist. The cell models are zero-delay except for a
clock-to-output delay of 10 ps on every flop. Without it, a flop behind a
clock gate would be clocked a delta cycle after its free-running neighbour
had already changed.

10. Memories
============

All ten queues use ``fakeram_256x128`` from the ASAP7 platform, 16.72 um by
84.0 um, with every signal pin on its left edge on M4 (read data in the south
half, write data over 37 um above it, address and controls near the north end)
and supply stripes on M4. Its Liberty is typical only, so sign-off applies a 10%
derate, and every SRAM timing figure here is an estimate. The derated
clock-to-output is about 240 ps, and setup and hold are about 55 ps (estimate).
Each SRAM sits behind ``cmu_sram``. The project's behavioral model returns an
unknown word after a cycle without chip enable, so the drain never uses read
data that it did not request in the previous cycle. The SRAMs have no GDS, so DRC
and LVS treat them as black boxes.

11. Floorplan
=============

11.1 Outline
------------

The core is a strip with the particle store to the north and the router to the
south. Its height is fixed at 332 rows of 0.27 um (89.64 um), the 84.0 um SRAM
height plus a band of rows along the south edge. Its length comes from the area
at the starting utilization of 53% (standard cells, taps and macros over the
core), which is fixed at RTL freeze. The planning estimate, the outline of
run P2 and the outline of the frozen RTL (run T1, commit 22b0b2f) are
compared below. The cell and tap areas of the runs are derived from their
outlines.

===================== ====================== ================ ================
Item                  Planning estimate      Run P2           RTL freeze (T1)
===================== ====================== ================ ================
SRAMs                 10 x 16.72 x 84.0 =    14,045 um2       14,045 um2
                      14,045 um2
Cells and taps        50,000 x 0.12 =        76,654 cells,    86,020 cells,
                      6,000 um2              about 10,400 um2 about 12,470 um2
Core area             20,045 / 0.53 =        46,060 um2       50,032.0 um2
                      37,800 um2
Core                  430 x 88 um            513.8 x 89.64 um 558.144 x 89.640
                                                              um
Die                                          515.9 x 91.8 um  560.304 x 91.800
                                                              um
Die area                                                      51,435.9 um2
Aspect (core)         4.9 : 1                5.7 : 1          6.23 : 1
Utilization           53%                    53.0%            53.00%
===================== ====================== ================ ================

11.2 Regions
------------

The SRAMs are never rotated, so each stands as a column across nearly the whole
height, flush with the north core edge. This leaves a band of rows along the
south edge. Regions follow the data flow from west to east as below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Region
     - Contents
     - Pins
   * - West end
     - clock and reset entry, ``cmu_cfg``, synchronizers
     - clocks, resets, ``cfg_*``, ``scan_*`` on the west edge
   * - Intake and spline
     - ``cmu_intake``, ``cmu_spline``
     - ``atom_*`` on the north edge, centered above the intake
   * - Lanes
     - ``cmu_sequencer``, 8 x ``cmu_lane``, ``cmu_split``
     -
   * - SRAM bank
     - five SRAM pairs, with the slices, queue logic and ``cmu_home_select`` in
       the channels
     -
   * - East end
     - ``cmu_drain`` arbiter, credit counters, port registers
     - ``pkt*``, ``crd*`` on the south edge at the east end

The pin counts are 98 on the north edge, 272 on the south edge and 112 on the
west edge.

11.3 SRAM pairs and channels
----------------------------

The two SRAMs of a pair face each other across a channel, the west one mirrored
about the vertical axis (MY) so that its pins face east. The pairs are placed in
the order below, so that the busiest traffic has the shortest wires.

==== ============= ============= ============================== =========
Pair West SRAM     East SRAM     Channel contents               Width
==== ============= ============= ============================== =========
1    home 0        home 1        home slice and selection,      22.0 um
                                 queues 0 and 1
2    home 2        x             x slice, queues 2 and 3        22.0 um
3    y             z             y and z slices and queues      32.0 um
4    xy            xz            xy and xz slices and queues    34.0 um
5    yz            xyz           yz and xyz slices and queues   42.0 um
==== ============= ============= ============================== =========

A channel is at least 14 um wide because narrower rows beside a macro get no tap
cells. Its width w holds the cell area A of its units at a row fill u near the
starting utilization, beside a 2 um keep-out on each side::

    w = A / (u x 89.64 um) + 4 um

With the areas of the frozen netlist after placement buffering (run T2a), a
pair with two slices and two queues holds A = 1,100 um2, and pairs 1 and 2
hold about 600 um2. At u = 0.5 this gives 28.5 um and 17.4 um, which set
channels of 20 and 30 um in runs T2 to T3. Global routing of T3 then
overflowed by 2,435 after ten passes, 2,162 of it in channel 5, whose
middle is crossed by 2,051 nets: besides its own units, the two chains that
carry every queue's read data to the drain (512 nets) and the split's copies
for slices 6 and 7. The channels were widened to 22, 22, 32, 34 and 42 um,
channel 5 most, and the overflow fell to 14 (run T4). Detailed routing of
T4 still did not close, every violation in a channel, because setup, slew
and hold repair had filled the middle rows of channels 1 to 4 to 68 to 78%
of their area (channel 5 to 59%), against 41 to 46% as laid out. Most of the
added cells are repeaters on the nets that cross the bank, which can stand
only in the channels and the south band. Each of channels 1 to 4 is
therefore widened by its worst row use over 60%, to 28, 26, 42 and 40 um,
and channel 5 stays at 42 um. The bank is
10 x 16.72 + 28 + 26 + 42 + 40 + 42 = 345.2 um long, which leaves 212.9 um of
the frozen core length for the west end, the intake, the spline unit, the
lanes and the east end, where those units fill about 39% of the rows at
synthesis. The channels' columns then fill their rows to 37 to 41% as laid
out, and after repair and hold the busiest 10 um of each channel holds 53 to
62% of its rows (run T8).
In run T1 the channels were 14 and 18 um wide, and the placer put four of
the seven neighbor slices, the home slice, the write stages of six queues
and the drain outside their regions.

The placer is therefore made to follow the regions. After a first global
placement, each unit of a channel takes a column of it as wide as its share
of the cells, from west to east the queue of the west SRAM, the slices and
the queue of the east SRAM, so that each queue stands beside its SRAM's pins.
The unit's cells are laid into its column's rows in the order of that
placement, rows by y and each row by x, and held there while the rest is
placed again around them, and released before the timing repairs. Until run
T12 each row took its cells in y order alone, which scrambled them along x:
in T8 two-pin nets inside a slice column spanned 5.26 um in x on average,
as random points would. Keeping the x order cut this to 2.87 um and the
whole design's placed wire length from 958,298 um to 863,897 um (runs T11
and T12, both with the thinned repeater chains of section 11.6). While they are held, each channel is a
placement blockage to every other cell. Without it, the wider channels of
run T7a took 3,800 lane cells into channel 1, whose rows reached 75% after
global placement. The blockage also kept out the split's broadcast copies,
which serve one slice each and need to stand beside it (run T7: -129.8 ns of
TNS at detailed placement), so every cell of the split whose loads all lie
in one held unit is laid into that unit's column with it. The drain takes
the east end.

11.4 Routing over the bank
--------------------------

Signals route on M2 to M7 only. Over the SRAMs only M6 carries signals along the
strip, because M1 to M4 are blocked and M5 and M7 run across it. The M6 budget
over one SRAM is derived as follows::

    M6 tracks, 84.0 um / 0.064 um pitch    1,312
    After a 25% global-route reduction       984

The global router counts 1,425 M6 tracks across the middle of each SRAM,
after its 10% reserve on the upper layers and the landings of the SRAM supply
stacks under the M8 straps. The buses that cross the SRAMs on M6 in the
global route of run T2, which holds every unit in its region, are listed
below (bank cut report, ``make -C flow cuts``).

========================================================== ============
Bus                                                        Nets on M6
========================================================== ============
Lane values to the split's broadcast copies, 8 x 23        184 to 186
Read chain of port 0, both halves (section 6.3)            128 to 256
Read chain of port 1, both halves                          128 to 256
Home write port, channel 1 to home 2                       128 (pair 1)
Queue levels to the drain                                  18 to 54
Register port, drain to ``cmu_cfg``                        about 30
Split logic, floors and clock                              about 60
Total across one SRAM                                      299 to 747
========================================================== ============

The largest count, 747 nets across the SRAMs of pair 5, leaves 678 of the
1,425 tracks, a margin of 48%. The split's broadcast copies stand beside
their slices, so each destination's 264 broadcast bits stay in its channel
and only the 184 lane values cross the bank, against 2,112 bits if the
copies stood beside the split. The read chains cross the east half of the
bank twice, as the chain of queues 0 to 4 runs to the drain over queues 5 to
9; a second read bus in the south band would take 128 nets off M6 there. A
central register file would send 1,280 write bits and 1,280 read bits across
the bank instead, which is why the file is distributed.

The channels, not the SRAMs, set the limit in run T2. With each channel's
units mixed across its width, 1,693 to 2,472 nets crossed the middle of
channels 3 to 5 on each of M2, M4 and M6, against 1,425 to 2,338 tracks, and
global route overflowed by 190,774 after one pass. Each unit therefore takes
a column of its channel, with each queue beside the pins of its SRAM
(section 11.3). In run T2d the middles of channels 3 to 5 then carried 201
to 856 nets a layer after hold repair, and the one-pass overflow fell to
19,779. It is not yet zero, so the figure with margin that this section
asks for is not met yet.

11.5 Clock structure
--------------------

The clock enters at the west edge and runs on a trunk to the middle of the strip,
where a buffered spine on M6 and M7 with a double-width rule feeds both halves.
The tree is built below the spine's taps. A spine fed from the west end would
cost about 165 ps from the intake registers to the packet registers, putting them
about 50 ps early and 115 ps late against the mean. Sign-off allows registers on
port paths 47 ps (5% of the period) from the mean arrival. The SRAM clock pins
are balanced with the register tree and not on a separate macro tree. They may be
set early with respect to the registers that launch into them, because the SRAM
inputs need about 55 ps of hold at every corner (estimate) and the read path
gains from it.

The tree builder gives the clock gates a tree of their own, in clusters of
four within 20 um, builds one tree for the ungated registers and one below
each clock gate, and then balances the gate tree against the register tree by
its own estimate. Two steps follow it before the trunk rule is applied.

a. Each SRAM clock pin is driven by its own BUFx12f, placed beside the nearest
   register leaf buffer and fed from that buffer's input net. An SRAM clock
   pin loads about 25 fF, as much as 50 flops, so four SRAMs hung directly on
   one leaf made its registers about 130 ps late.
b. The latency of every clk_core register is measured at SS, midway between
   early and late arrival as the port budgets count it. The target is the
   highest latency to which the early registers can be raised while the mean
   rises by at most 55 ps. Leaf buffers whose registers end more than 20 ps
   after the target take the BUFx24 first. Chains of BUFx4 delay buffers,
   counted at 20 ps each, are then placed in front of the highest branch that
   is wholly early, and the early registers on a net that also feeds later
   branches get a chain of their own. Every pass is legalized and measured
   again, for at most three passes.
c. After hold repair, step b is applied once more on the parasitics of a
   global route, with the mean allowed to rise by up to 80 ps. Placement
   parasitics do not see the detours that the tree's upper nets take in the
   channels, where M4 and M6, the only clock layers along the strip, are
   full: in run T10b a net whose pins lay within 34.6 um was routed over
   123 um, and the routed tree rose by about 160 ps from the west end to the
   east end where the placement parasitics had shown it flat. A global
   route of the same placement showed the same slope, 19 ps later on average
   with a spread of 14 ps (record X1 to X4). One session routes the design
   globally and writes each register's latency; the next applies the step
   in one pass on those latencies, in a session without the route, since
   insert_buffer stops with EST-0104 in a session that holds one. The
   global route stage then routes the design again.

The latencies after each step are listed below at both corners, on the same
placement, from the clock report of runs K1 and K2.

============================== ======= ======= ======= ======= ===========
Tree                           Mean SS Skew SS Mean FF Skew FF Run
============================== ======= ======= ======= ======= ===========
As built                       516.6   185.6   329.6   111.8   K1
SRAMs on their own buffers     512.9   137.1   327.8   112.8   K1
Balanced, mean raise of 40 ps  551.1   79.6    350.1   78.9    K1
Balanced, mean raise of 55 ps  564.2   67.8    356.4   62.6    K2
As built, units in regions     508.6   115.2   not run not run T2d
Balanced, units in regions     559.7   64.7    not run not run T2d
Routed, without step c         652.8   416.6   429.0   299.7   T10b
Fresh global route, no step c  631.3   372.8   not run not run T13
Fresh global route, step c     695.5   165.4   not run not run T14
Routed, step c                 668.4   135.4   423.4   103.7   T14r
============================== ======= ======= ======= ======= ===========

Values are in ps. The registers on port paths stay within 34.5 ps of the
mean at both corners on placement parasitics (K2), against the 47 ps that
sign-off allows; routed, T14r has them within 61.4 ps at SS (four drain
registers over) and within the limit at TT and FF. The skew is set
by the register leaves over the SRAM bank, which are fed by long nets from one
branch and spread by about 30 ps within a leaf.

11.6 Repair and routing
-----------------------

Setup is repaired at detailed placement, with ideal clocks, on the worst 20%
of the failing endpoints, and again on the built tree at SS, in a stage of
its own, on the worst half. The repair on the tree sizes cells, swaps pins
and adds buffers, and leaves out gate cloning, the last-gasp pass and buffer
removal. With all of them it had not finished a pass after 17 minutes, and
buffer removal took the repeaters off long broadcast and scan nets (a slew of
2 ns at one scan input). repair_design follows it. Hold is repaired once
after the tree, at SS and FF together, with the scan enable released, so that
the shift paths from each flop's QN to the next SI get their buffers too.
The delay cells (HB1 to HB4) are allowed there and in the ECO, and nowhere
else.

repair_design buffers a long net with its smallest buffer at the spacing
that its slew margin allows. In run T8 this gave the drain's pick into queue
3's read select 20 BUFx2 about 13 um apart, 507 ps for 260 um. After each
repair_design, every serial chain of such repeaters longer than 100 um keeps
one repeater in each 40 um of its length, upsized to BUFx12f in its own
threshold voltage, and loses the rest. The kept repeaters stand where
repair_design placed them, which is always in rows and never over an SRAM.
A BUFx12f driving 40 um of wire and the next repeater is estimated at about
40 ps at SS, so such a chain costs about 1 ps/um against 2 ps/um before. On T8's
database after hold repair, the thinning kept 1,461 repeaters in 343 chains,
and the repair on global-route parasitics then left -73.2 ps and 185
failing endpoints (-1.7 ns), against -221.0 ps and 1,257 (-38.6 ns) without
it (runs T10 and T8r).

The ECO stage takes the routed database with parasitics extracted in a
session of its own, since extraction drops the router's patches. Each repair
round repairs slew, then hold at SS and FF with a 5 ps margin, then setup by
sizing and swaps only. Hold is repaired with the scan enable released and
with each port at the lighter of its two modes' loads (the functional
constraints load the packet and credit ports with 10 fF, the shift
constraints every port with 5 fF), so that one repair holds in both modes.
Cells that the repair left unchanged are locked while the rest are
legalized, and only the nets of new or resized cells are routed again; a
route that stops on a pin without access point (DRT-1231) takes up that
net's wires too and starts again. The chain is: two repair rounds on the
route, each on the extraction of its input; a clock stage on the second
round's extraction; a third and a fourth repair round; a clock fix on the
fourth round's extraction; the closing repair on the clock fix's
extraction; then the final stage. The fourth round repairs setup at every failing endpoint, the others
at the worst 10% of the total negative slack. A clock trim on the fourth
round's extraction and a fifth round can follow (``FINAL_INPUT`` of
``9_eco5``); in run T21b they left setup 4.0 ps short, so they are not part
of the default chain.

The clock stage plans on the extracted wires before it changes any net,
since a changed net loses its extracted parasitics in the session. It
splits the SRAM clock feeds whose sink is slower than 250 ps at SS with a
repeater, and every leaf at BUFx24 that drives a register clock pin slower
than 55 ps at SS with a second BUFx24 for the far half of its sinks (the
flow's SS slew is about 1.04 times sign-off's TT slew at the same pin). Nets
of the tree above the leaves are not split: on run T20's route a split of a
third-level net put the drain's port registers up to 72.7 ps behind the
mean. It then delays the capture clock of each endpoint within 10 ps of
setup slack (useful skew). For each such endpoint it walks up to four
clock cells above the capture register or clock gate and takes the highest
one behind which every sequential cell can give the delay: paths out keep
10 ps of setup slack after it, hold into the data or enable pin stays met
at both corners, and no SRAM, no port register and no split leaf lies
behind it, with at most 400 sequential cells. One or two BUFx4 cells go in
front of that cell's clock input, each counted as 30 ps at SS and 20 ps at
FF. The port registers stay on the tree as built; the delays move the mean
itself, about 5 ps in run T21. The third round repairs hold and setup on
the result.

The clock trim is meant to mend what sign-off's clock checks still find. A leaf at
BUFx24 with a register clock pin over 55 ps at SS gets a second BUFx24 for
the sinks nearer to its slowest sink than to its driver, and a port
register whose clock arrives more than 44 ps ahead of the mean of clk_core's
registers at SS (late arrivals in the flow, about 1.09 times sign-off's
distance from its midway mean) gets one BUFx2 in front of its clock pin if
its paths out have the time.

The clock fix (``9_clkfix``, the default since run T23) mends the same two
checks at the leaves only, so that no net above a leaf gains load and no
leaf with far registers is routed again, and it resizes no cell:

a. A register clock pin over 75 ps of slew at SS (sign-off's 60 ps at TT
   was over at 83 to 101 ps in the flow on run T21a, and the next pins, at
   59.1 ps at TT, read 68 ps) moves to the leaf of a register within 15 um
   behind the same clock gate, whose clock pin is at most 50 ps, if its
   clock comes earlier there at both corners and its paths keep 10 ps
   besides the move and 20 ps for the reconvergence credit that a move can
   lose; otherwise the slow pins of one net get a BUFx4 beside them on that
   net, if setup out and hold in keep 10 ps after 15 ps at both corners.
   In run T23 queue 6's ``level[3]`` moved to leaf 81 (16.3 ps earlier at
   SS, 41.2 ps at FF) and three registers of queue 7 went behind a BUFx4.
b. A leaf with port registers more than 44 ps ahead of the mean at SS gets a
   BUFx4 ahead of its driver. The buffer changes only the short net between
   the leaf's driver and the cell ahead of it, so the session's own timing,
   on the extracted wires of every other net, holds the change; it is kept
   if every register of the leaf keeps 3 ps of setup and hold slack, or what
   it had. In run T23 leaf 17 (the register port and the reset
   synchronizers) came 23.4 ps later at SS and 13.5 ps at FF.

The closing repair (``9_close``, the default since run T25) follows the
clock fix and mends the last setup and hold misses, judged as sign-off
judges them. The port budgets count from the register nearest the mean
clock arrival, which the constraints pick when they are read; the repair
rounds, the clock stages and the clock fix read the constraints before
their extraction and so pick it on clock latencies without wires. On T24's
clock fix that put the register 15.5 ps later at FF, and the rounds saw
hold from ``crd0_valid`` met with 5.0 ps where sign-off found -10.7 ps in
func and -19.6 ps in shift. The closing repair, and the final stage, read
the extraction first. Then:

a. Each leaf with port registers more than 40 ps ahead of the mean clock
   arrival of clk_core's registers at SS or FF (midway between early and
   late, as the port budgets count it; sign-off's bound is 47.15 ps) tries
   five delays ahead of its driver (BUFx2 in three thresholds, BUFx4 LVT,
   HB1 LVT) and takes the one that brings the leaf's port registers
   nearest the mean at both corners, if the leaf's registers keep their
   setup, in and out, at least the lesser of 8 ps and what it was, and
   their hold at least the lesser of -25 ps and what it was (the paths in
   gain the same delay of setup, and the hold repair takes hold back). In
   run T26 the clock fix, whose bound is 44 ps and which keeps 3 ps of
   hold, put no delay in, and sign-off found the drain's port registers up
   to 48.4 ps ahead of the mean at SS.
b. Each clock gate whose enable has less than 8 ps of setup slack tries
   the three thresholds of its size, each alone and behind each of six
   delays ahead of its clock pin (BUFx2 in three thresholds, BUFx4 RVT,
   HB1 in two). The threshold sets the enable's setup time (about 54 ps
   at SS for the RVT ICGx1 of the RTL and 20 ps less for the SLVT one) and
   the gate's own delay, and the delay moves the gate's clock later, so
   the enable gains both while the clock of the registers behind the gate
   moves by their difference. A choice is kept only if those registers'
   setup, in and out, stays at least the lesser of 8 ps and what it was,
   and their hold and the enable's at least the lesser of 2 ps and what it
   was (the hold repair then takes hold back to 5 ps); of those kept, the
   one with the most setup slack at the least of the enable and the
   registers' inputs and outputs is taken. Where none of those kept brings
   that least slack to 8 ps, the choice with the most of it is taken among
   those that keep the hold of the enable and the registers at least the
   lesser of -5 ps and what it was, whatever the registers' setup: in run
   T26 the broadcast gate of destination 0, group 1 (enable -24.1 ps)
   refused every choice, among them SLVT behind a BUFx2 RVT, which gave the
   enable +28.0 ps and the registers +2.2 ps of setup and -3.8 ps of hold,
   and sign-off found -12.1 ps at its enable.
c. Setup by sizing and threshold at every endpoint within 8 ps, without
   pin swaps: the extraction that the repair reads gives a swapped pin no
   wire.
d. Hold with a 5 ps margin, each port at the lighter of its two modes'
   loads, as in the repair rounds.

In run T25 the broadcast gate of destination 1, group 1, whose enable
path runs from the sequencer across the split to a gate clocked 234 ps
before the launching register at SS, went to SLVT behind a BUFx2 LVT
(enable -26.1 to +12.1 ps in the session), that of destination 0, group 1,
to SLVT behind a BUFx2 SLVT (-6.0 to +30.2 ps), and two gates within the
margin changed too; 27 cells were resized and 49 hold buffers went in.

The incremental global route takes the signal layers for a leaf that it
routes again: in the first try of run T23 it laid leaf 17, 77 um on M4 in
the fourth round's route, on M2 (71 um), and its far registers went from
56.3 to 69.4 ps of slew at TT. The clones of the clock stage had been laid
on M2 in the same way (120 um under the clone ahead of queue 6's
``level[3]``, the cause of its 97.7 ps). Raising the signal layers to M4 for
that route stopped the detailed router with DRT-0255 in its first pass
(tries 2 and 4 of run T23).

Global routing runs on M2 to M7 with a capacity reserve of 40% on M2, which
carries the pin access of every row, 25% on M3 and 10% above, in ten
passes. The double-width rule of the trunk and spine clock nets is taken
off before it, because with overflow left the router drops the rule from
one net at a time and runs every pass again. Slew and setup are then
repaired on the global route's parasitics, because the placement estimate
misses the detours of the nets that cross the SRAM pairs on M6, about
400 ps of setup in runs T6 and T8. On the grid of run T3, which overflowed
by 2,435, the first repair_design pass had not ended after 7 minutes; on T8's
database the whole repair took about half an hour at four threads. The incremental route
that follows the repair gets the same ten passes and may end with overflow
left. By default it runs 50 passes and then stops with an error on any
overflow, which ended run T10 after 35 minutes. A fresh global route of the
repaired placement, in a session of its own, follows it, since in run T10b
it left -33.0 ns of TNS and a hold WNS of -96.2 ps where the incremental
route left -61.2 ns and -196.0 ps. Both left a WNS of -301 ps, against
-33.9 ps on the parasitics that the repair saw, in the read chain nets
that cross the SRAM pairs on M6 and take another detour on each route.
Detailed routing runs to the router's own limit of 64 passes, and
starts only on a route without overflow. On run T3 (overflow 2,435) it
gave 139,562 violations after its first pass and 111,976 after its second.
On run T14, whose fresh global route ended with 27 overflows in the
channels, it ended clean after eight passes (38,207, 10,326, 8,997, 425,
21, 11, 11 and 0 violations, 64 minutes at eleven threads).
The route density report gives the use of each layer over the SRAM bank and
a map of each channel, and the bank cut report counts the nets across each
cut of the bank by layer and by bus (section 11.4), both from the global
route.

12. Power grid and threshold voltage
====================================

The grid is listed below by layer.

======= ===================================================================
Layer   Use
======= ===================================================================
M1, M2  rails along the rows, reaching M9 by via stacks where they cross
M5      straps over each SRAM, 0.408 um wide at 4.0 um pitch, joining its
        M4 supply bars
M8      straps over the SRAMs only, at 21.6 um pitch, from M5 up to M9
M9      strap pairs (1.6 um wide, 1.0 um apart), the block's supply pins,
        spread evenly over the rows west and east of the bank and over
        each SRAM with centres at most 10.8 um apart and at most half that
        from the core edges, and over the rows of each channel with one
        pair 0.2 um inside each end of the rows and the rest at most
        16.8 um apart
======= ===================================================================

M8 runs along the rows. An M8 strap over the standard-cell rows covered whole
rails of the other net, and the grid generator failed, so M8 is used only over
the SRAMs. The stacks from M5 to M8 land on M6 only under the M8 straps, which
keeps M6 free along the bank (section 11.4). The pairs over the SRAMs stack
down to the rails only in the rows of the south band, and over the SRAMs
they reach only the M8 straps.

The kit's deck asks for V6 cuts 45 nm apart (rule V6.S.1-2-3), and the grid
generator's arrays stand them 34 nm apart by default. Every grid stack that
passes V6 is generated with a cut pitch of 0.114 um, which keeps V6 and V8
legal, and the grid stage fails on any narrower V6 array. The final stage no
longer respaces the cuts.

Cells may use LVT and RVT freely. SLVT cells must be at most 32% of the cells.

12.1 Static IR drop
-------------------

Static IR drop must be at most 2% per rail, 14 mV at the typical 0.7 V at
which sign-off measures it, from the M9 supply pins. The grid is sized for
1.4%, so that the load of a routed run can differ from the estimate below.
Run T1's sign-off, on an earlier grid, measured 10.03% on VDD and 8.48% on
VSS. Its worst point, 70 mV, lay at the south-east corner, where the rails
ran 21 um past the last pair, and the SRAMs dropped up to 22 mV through M5
straps of 0.216 um at 8 um pitch, now 0.408 um at 4 um pitch.

Sign-off adds the 3 mW per SRAM of its configuration to each SRAM's Liberty
power of 3.0 mW, so each SRAM counts as 6.0 mW. Run T1's sign-off drew
93.7 mW: 60.0 mW in the SRAMs and 33.7 mW in the logic, at the activity of
the sustained workload. The grid is derived on that basis. With 3.0 mW per
SRAM the worst points of the chosen grid do not move (I14).

The estimate runs I0 to I9 use OpenROAD's analysis on run T4's database after
hold repair, with the grid of the database (I1, I5) or rebuilt on it by the
grid script (the others). Run T4's grid rebuilt so (I0) gives the figures
of I1 to the last digit. Layers have the resistances that sign-off applied
in run T1, listed below, and every node on an M9 pin is held at 0.7 V or 0 V.

===== ============= ===== ==============
Layer Ohm / square  Cut   Ohm / cut
===== ============= ===== ==============
M1    1.268         V1    17.2
M2    0.832         V2    17.2
M3    0.654         V3    17.2
M4    0.487         V4    11.8
M5    0.463         V5    11.8
M6    0.380         V6    8.2
M7    0.401         V7    8.2
M8    0.401         V8    6.3
M9    0.401
===== ============= ===== ==============

Each SRAM is set to 6.0 mW, and the logic to 33.7 mW in all, in one of two
shapes. Load A scales every cell's power from a vectorless analysis (input
activity 0.1, SS). Load B scales each unit to its share in run T1's
sign-off, so it has the workload's shape. The two differ most in the spline
unit and the lanes, as the table below shows, and a grid is judged by the
worse of the two.

==================================== =========== ======== ========
Unit                                 Vectorless  Load A   Load B
==================================== =========== ======== ========
Spline unit                          99.2 mW     11.8 mW  2.4 mW
Lanes                                58.8 mW     7.0 mW   5.0 mW
Top-level cells                      57.2 mW     6.8 mW   12.5 mW
Slices                               30.7 mW     3.6 mW   1.6 mW
Queue logic                          6.1 mW      0.7 mW   2.4 mW
Other logic                          31.8 mW     3.8 mW   9.8 mW
==================================== =========== ======== ========

The top-level cells are the buffers that repair, hold repair and the clock
tree added, about 25,500 in run T4, which the netlist holds outside the
units.

The project's earlier estimate gave 14.44% on VDD and 15.50% on VSS for the
grid of run T4 at 314 mW. That figure is not comparable with sign-off. It
is taken at SS (0.63 V, 100 C) with vectorless activity, which puts 284 mW
in the logic against 33.7 mW in the workload, and the SRAMs at their Liberty
power of 3.0 mW each. Its current is 498 mA against sign-off's 134 mA, and
its share of the current in the logic is 90% against 36%. Scaling its drop
by power (4.3%) is not valid, because the worst points and their current
change with the shape of the load. On sign-off's basis the same grid gives
1.39% on VDD and 1.49% on VSS with load A (I1), and 2.43% and 2.60% with
load B (I5).

12.2 Where the drop comes from
------------------------------

The M9 straps are the sources, so they add no drop. Along the main current
path of the worst points of run I1, the drop splits as follows.

============================== ======== ============ =========== =========
Worst point, load A            Drop     Rails M1, M2 Stack       SRAM path
============================== ======== ============ =========== =========
VDD, channel 4 rows            9.72 mV  7.67 mV      2.05 mV     none
VSS, channel 4 rows            10.44 mV 8.59 mV      1.85 mV     none
VDD, rows west of the bank     8.75 mV  4.38 mV      4.37 mV     none
VSS, rows west of the bank     10.22 mV 6.75 mV      3.47 mV     none
VSS, SRAM supply pin           5.02 mV  none         none        5.02 mV
============================== ======== ============ =========== =========

The rails carry most of the drop. An M2 rail of 0.018 um has 46.2 ohm per
um and its M1 rail 70.4 ohm per um, 27.9 ohm per um together, since they are
joined along their length. A rail fed from both ends over a length L with a
current i per um drops r i L^2 / 8 in the middle, and a rail end that runs L
past its last feed drops r i L^2 / 2. In run I1 each channel had one pair in
the middle of its rows, so channel 5's 38 um of rows ended 19 um from their
feed, seven times the drop of a rail between two pairs 14.4 um apart at the
same current. With load B the worst point of run I5, 18.1 mV on VSS, lies at
the east end of channel 4's rows, 15 um from their only pair, under a group
of nine repeaters beside the pins of SRAM 7. With pairs at most 14.4 um apart
in the channels it moves to the rows of the south band under SRAMs 7 and 8
(I10), which were fed only by the pair over each SRAM, 16.7 um apart under an
abutting pair.

A stack from M2 to M9 has 46 ohm: V2 and V3 8.6 ohm each (two cuts), V4
5.9, V5 11.8 (one cut), V6 and V7 4.1 each and V8 3.2. Its share grows
with the current that each stack collects, which is highest over the spline
unit with load A.

An SRAM's current crosses its M4 bars to the M5 straps, then the M5 to M8
stacks under the M8 straps and the M8 straps to M9. At 6.0 mW the worst SRAM
pin drops 5.02 mV on VSS, of which 1.15 mV is in the M4 bars, 2.77 mV in
the stacks (V4 to V7) and 1.08 mV in the M8 strap. The SRAM path is not the
worst point of any run, so it is left as it is.

12.3 Choice of grid
-------------------

The candidates were judged with both loads. Figures are in percent of
0.7 V, VDD before VSS. Runs I10 to I14 solve the grid netlist that OpenROAD
wrote for the run named, with the load or the resistances changed.

.. list-table::
   :header-rows: 1

   * - Grid
     - Load A
     - Load B
     - Pairs
   * - Run T4's grid: 14.4 um west and east, one pair in each channel and over each SRAM (I1, I5)
     - 1.39 / 1.49
     - 2.43 / 2.60
     - 33
   * - Channel pairs at most 14.4 um apart (I2, I10)
     - 1.25 / 1.46
     - 1.22 / 1.65
     - 40
   * - As I2, with two pairs over each SRAM (I4, I11)
     - 1.25 / 1.46
     - 0.97 / 1.05
     - 50
   * - As I4, with twice the cuts from V2 to V7 in each stack outside the SRAMs (I12)
     - 1.01 / 1.25
     - not run
     - 50
   * - As I4, with M2 rails twice as wide (I13)
     - 1.00 / 1.11
     - not run
     - 50
   * - As I4, with pairs at most 10.8 um apart (I3, I6)
     - 0.87 / 0.95
     - 0.73 / 1.04
     - 56
   * - As I3, spread evenly out to the core edges (I8, I9)
     - 0.92 / 0.98
     - 0.73 / 1.04
     - 57
   * - Chosen: as I8 with the pairs' straps 1.0 um apart, and the channel pairs at each end of the rows and at most 16.8 um apart, on run T8's placement (I16)
     - 1.25 / 1.36
     - 0.73 / 0.73
     - 55

The cost of a pair is in the routing tracks that its stacks block. Each
stack's landings block the tracks listed below, on the vertical layers over
the whole height of the rows that the pair crosses, and on the horizontal
layers at each rail crossing. The horizontal loss is local, but it takes
about a quarter of the M4 and M6 tracks of each routing cell that a stack
stands in, so a pair costs most where the buses along the strip are
densest. The pairs over the SRAMs add no stack over the SRAMs and leave M6
there free.

===================== ========== =============== ====================
Layer (direction)     Pitch      Per row stack   Per pair
===================== ========== =============== ====================
M3 (vertical)         0.036 um   5.4 tracks      10.9 tracks
M5 (vertical)         0.048 um   5.0 tracks      10.1 tracks
M7 (vertical)         0.064 um   4.0 tracks      8.1 tracks
M4 (horizontal)       0.048 um   2.7 tracks      at each rail crossing
M6 (horizontal)       0.064 um   2.6 tracks      at each rail crossing
===================== ========== =============== ====================

Twice the cuts in every row stack needs landings about 0.37 um wide, which
block 23.6, 19.8 and 15.1 tracks per pair on M3, M5 and M7 at every pair of
the grid, and gains less than the six more pairs of run I3. M2 rails twice
as wide take one more M2 track per rail, 13% of M2 in every row, where M2
carries the pin access of the rows. Both were rejected.

Grid I8 has 57 pairs against 33. The channels hold 14 pairs against
5, which block 153 M3 tracks against 55, 3.5% to 3.7% of a channel's M3
tracks. The rows west of the bank hold 21 pairs against 16, which block
3.8% of their M3 tracks against 2.9%, the rows east of it 2 as before, and
the SRAMs 20 against 10. Its worst points are in the rows west of the bank
with load A (6.89 mV on VSS) and in channel 4 with load B (7.28 mV on VSS),
at 1.04% the highest of the four figures. The block has 57 VDD and 57 VSS
pins on M9, against 33 of each.

Global routing of run T4's placement with the chosen grid (run G1, with the
settings of the flow) lost 0.7% of the routing resources (M3 1.2%, M4 0.4%,
M5 0.8%, M6 0.5%, M7 1.2%) and overflowed by 126, against 14 for run T4.
Of the 112 that its congestion report places, 70 lie at the west side of
channel 4, where its first pair stands about 6 um from the pins of SRAM 6 in
a column that already overflowed in run T4, 21 in the south rows of channel 4
beside its third pair, 17 in channel 5 and 4 in channel 3. The overflow is on M6 (75), M4 (36), M2 (14)
and M5 (1), and the wire length rose by 1.4%. That placement was made on the
earlier grid. Where the channel pairs stand against the busiest columns is
not settled.

The grid of the flow differs from I8 in two ways. The straps of a pair
stand 1.0 um apart, the deck's wide-metal spacing (M9.S.8), and a channel's
pairs stand at the two ends of its rows and at most 16.8 um apart between
them, since the buses are densest inside the slice columns and the queue
columns beside the SRAM pins carry little. Its estimate (I16) was taken on
run T8's placement after hold repair, whose rows west of the bank are fuller
than T4's (39% against 34% at synthesis), and its worst point with load A
lies there, in the spline unit (9.53 mV on VSS). With load B the worst
point, 5.10 mV, lies in channel 4. Run T8's global route with this grid and
the wider channels of section 11.3 overflowed by 22.

Not yet run with the grid of the flow: detailed routing to the end, DRC and
a sign-off run. The loads are scaled from run T1's sign-off and a
vectorless analysis of the run's placement, not from a workload on its
netlist.

13. Budgets
===========

13.1 Stage budget
-----------------

A register-to-register stage leaves about 720 ps of logic and wire at SS with
RVT flops. The flop figures come from the kit's SS Liberty for ``SDFHx1`` at
40 ps clock slew and about 3 fF load::

    Period                                            943 ps
    Setup uncertainty                                 -28
    5% derate on unshared clock paths, cross-strip    -23   (estimate, 300 ps tree)
    Clock-to-output 105 ps and setup 35 ps, RVT       -140
    Remaining                                         752
    Less 5% derate on the data path                   716   (752 / 1.05)

With LVT flops (77 ps and 28 ps) the same sum gives about 750 ps. The critical
loops are the register-file slice (tail, slot decode, slot mux) fed by the lane
broadcast across up to 250 um, and the drain's SRAM read through the AND-OR chain
to the port registers. The read path leaves about (943 - 28 - 23 - 240 - 35) /
1.05 = 588 ps for the chain and the port multiplexer (estimate, resting on the
SRAM's typical model).

Wire along the strip is derived from the kit's layer figures. On M6 (11.9
ohm and 0.176 fF per um) a BUFx12f (about 0.45 kOhm of drive, 17 ps of
intrinsic delay at SS) every 100 um gives::

    17 + 0.45 x (17.6 + 2.5) + 1.19 x (8.8 + 2.5) = 40 ps per 100 um

so about 0.4 ps per um, against about 0.63 ps per um at the placement
estimate of 32 ohm and 0.173 fF per um. The split's broadcast copies stand
beside their slices, so the lane values travel at most about 270 um in the
cycle before a copy, 110 ps on M6, and the copy reaches its slice within
the channel. The broadcast therefore keeps one cycle per hop and the latency
stays at 23 cycles. The drain's pick is different: it leaves about 600 ps of
pick logic and crosses up to 275 um to the farthest queue. Up to run R5 the
queue also updated its level and flags from the pick in the same cycle, which
with 110 ps of wire and 140 ps of level logic exceeded the stage budget above,
and in run T2 it was the worst path at placement (-235.4 ps). From run R6 the
queue counts a read from its registered read select, a cycle after the pick
(section 6.1), so the crossing ends in the read select register alone. Its
review (Gaylord-CMU design review, section 2.1) puts that path at about
960 ps as placed in T2, within the stage budget only with the pick wires
buffered on M6 (about 710 ps). The RTL of run R6 has not been placed.

13.2 Port paths
---------------

The port budgets of Gaylord-CMU interface, section 1, count from the mean clock
arrival and leave the following time inside the block.

==================================== ===========================================
Path                                 Time inside the block
==================================== ===========================================
``atom_data`` to the sample and      943 - 28 - 380 = 535 ps, about 475 ps of
intake registers                     logic after setup and derate
``atom_ready`` register and reset    535 ps
gate to pin
Port register to ``pktN_*`` pin      943 - 28 - 425 = 490 ps
``crdN_*`` pin to register           490 ps
``cfg_*`` on clk_cfg                 5000 - 28 - 2000 = 2972 ps
==================================== ===========================================

13.3 Throughput
---------------

The testbench's sustained workload (``test=workload``) is a box of 2,048 atoms
placed uniformly in [0, 8) in each dimension, with the atom source always valid
and credits never limiting. It prints ``FIGURE throughput_pct`` as 100 times the
atom count times 8, divided by the cycles from the first acceptance to the last
packet of the box on the ports. The limit is 95 at least. The measured figures
are listed below, each with its run.

.. list-table::
   :header-rows: 1
   :widths: 14 14 48 12 12

   * - Run
     - Commit
     - Source
     - Throughput
     - Latency
   * - M2
     - 1cc3422
     - reference model, ``--throughput``, 2,000 atoms, seed 1
     - 97.11%
     - 22
   * - M2
     - 1cc3422
     - reference model, ten runs of 2,000 and 4,000 atoms, seeds 1 to 5
     - 96.58 to 97.37%
     - 22
   * - B2
     - d5ed859
     - testbench on RTL, ``test=workload``
     - 97.02%
     - 22
   * - M3
     - 26ba635
     - reference model, ten runs of 2,000 and 4,000 atoms, seeds 1 to 5, with
       the lane operand register
     - 96.58 to 97.37%
     - 23
   * - B4
     - 26ba635
     - testbench on RTL, ``test=workload``, with the lane operand register
     - 97.02%
     - 23

The area figures are those of section 11.1.

14. Sign-off status
===================

Figures measured on the design come from the runs recorded in ``runs/``, and
each names its run where it is quoted. The figures above that are marked as
estimates are planning values that no run has replaced yet.

The RTL is frozen at commit 22b0b2f. Its outline at the starting utilization
of 53% is given in section 11.1: a die of 560.304 x 91.800 um (51,435.9 um2)
around a core of 558.144 x 89.640 um, aspect 6.23. After the freeze an RTL
change needs a reason from a report, a review or a failing test.

Run T25 (record T25) is signed off: ``make signoff`` ended SIGNOFF PASS
with 29 checks passed in both modes, the scan shift simulation and all
seven own checks passing. Its layout is run T24's, a clean checkout of
4e6471a (RTL as at b0f0867) built through the clock fix, with the closing
repair of section 11.6 (flow 39d83a8) after it, under the constraints that
bound ``rst_cfg_n`` into its clk_core synchronizer (section 8.3). Run T23,
under the earlier constraints, had been signed off as well; its databases
were lost. The rows left in ``signoff/pending`` are the project's own
(cell count, outline, global-route overflow, the trunk and spine of section
11.5), which sign-off does not judge.

Run T1 took the frozen RTL to a routed database, GDS and the hand-off views,
and the whole sign-off run in both modes ended in SIGNOFF FAIL. The slack,
clocks, electrical, routing, drc, lvs, ir and rtl checks stand open with
their figures in ``signoff/pending``, and fifteen others failed only on
pending rows that no longer had a failure under them. The main figures of
the run are listed below.

====================================== ========================== ========================== ==========================
Item                                   Run T1                     Run T14r                   Run T25
====================================== ========================== ========================== ==========================
Setup, func, SS / TT / FF              -358.9 / -118.2 / -17.0 ps -198.4 ps / met / met      +2.8 / +160.1 / +233.5 ps
Hold, func, SS / TT / FF               -118.8 / -114.4 / -130.0   -92.7 / -107.9 / -113.4 ps +4.3 / +7.5 / +3.2 ps
Port registers against the mean        up to 94.8 ps (FF)         up to 61.4 ps (SS)         up to 44.3 ps (FF)
Clock slew, limit 60 ps at TT          up to 421.0 ps, 824 pins   up to 136.6 ps, 64 pins    up to 56.3 ps, none over
Router violations                      924 after four passes      none, after eight passes   none
LVS                                    101 shorts                 clean                      clean
DRC rules in the 114-window sample     13                         none beyond a stock block  none beyond a stock block
Static IR drop, VDD / VSS              10.03% / 8.48%             1.35% / 1.37%              1.53% / 1.24%
====================================== ========================== ========================== ==========================

Run T14r is the route of run T14, the RTL of commit b0f0867 with the flow
of 81dec5f, through the final stage without the ECO. Its global route
stages ran on T13's database after hold repair, so it is not a rebuild of
one checkout either, but every stage that made it is the committed flow's.
Run T10b before it had -439.3 ps of setup, 1,894 router violations after
four capped passes and 189 LVS shorts; its IR drop of 1.54% and 1.43%, with
sign-off taking 6 mW for each SRAM, met the 2% limit.

The timing figures are those of the route as placed, since the ECO stage
on T14 stopped in its detailed route (DRT-1231) before writing a database.

The register arrays that the rtl check paired wrongly by name were packed at
commit a67f94a, without a change of function, and the rtl check passes on
the synthesized database of that RTL (run L2). Runs T2 and T2d took it, with
the units held in their regions and the grid of section 12, as far as
global routing. Run T3 added the chain order along the tree and reached
detailed routing on a route that overflowed by 2,435, which did not
converge and was stopped. Run T4 widened the channels and its global route
overflows by 14, at a setup cost of -373.7 ps after repair on the tree (home
selection to the drain); its detailed route left 18,659 violations after five
passes, all in the channels, and was stopped. The RTL then took the register
stages of the design review, sections 2.1 to 2.3 (runs R5 and R6), and home
selection's second copy of its targets (H1). Run T5, with R5 and H1 and early
SRAM clocks, reached -119.9 ps after hold repair at the flow's estimate with
9,255 hold buffers, and a global route that overflowed by 258 in channel 3.
Run T6 took R6's RTL to global route with an overflow of 8, but its
channels' middle rows were 62 to 78% full after repair and hold, as in T4.
Run T8 widened the channels to 28 to 42 um (section 11.3), held the split's
broadcast copies beside their slices, took every SRAM clock ahead of the
registers that drive it, and used the grid of section 12: after hold repair
it reaches -156.6 ps with 4,021 hold buffers at the flow's placement
estimate, its channels' rows hold 40 to 62%, and its global route overflows
by 22. On global-route parasitics its setup falls to -532.9 ps, in the read
data chains into the drain. Up to T8 no run after T1 had been routed to the
end; the runs from T10b on are in the run records.

14.1 Own checks
---------------

The targets that ``signoff`` does not measure are judged by the project's own
checks in ``checks/``, run together by ``make own-checks`` on one database and
the logs of one bench run. Each check fails when an input is missing or a line
it needs cannot be read. The rule of each check is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Rule
   * - four_state
     - Icarus simulation of the netlist that OpenROAD writes from the database,
       in four states, with the kit's models of the logic cells, the project's
       models of the flops, latches and clock gates, and the queue SRAM model. Both
       resets are held together for 8 clk_cfg cycles with both clocks running
       and released together. From the fourth clk_cfg edge of the reset on,
       ``atom_ready``, ``pkt0_valid``, ``pkt1_valid`` and ``cfg_ack`` must be
       known at every falling edge of clk_core, and ``pktN_dest`` whenever
       ``pktN_valid`` is high. The run then idles for 64 cycles, writes every credit limit to 16,
       reads ID, sends six atoms of one box (the last two at floor 7, so that
       they also send to neighbors) and idles for 664 cycles. All six atoms must
       be accepted and some packet must leave. ``scan_out``, ``cfg_rdata`` and
       ``pktN_data`` are not judged.
   * - four_state_rtl
     - The same run on the RTL as Yosys elaborates it.
   * - utilization
     - Standard cells, taps and macros over the core area, fillers and decaps
       left out. The floorplan must be within 0.5 points of 53%. The final
       database must be at most 66%, which allows repair and the clock tree to
       grow the cell area by a quarter of the floorplan figure.
   * - slvt_share
     - SLVT cells at most 32% of the logic cells of the database. Taps, fillers,
       decaps and macros are not counted.
   * - latency
     - Every ``LATENCY`` line that the testbench prints (a reading of
       LATENCY_MAX) must be at most 24 cycles. Every bench run must leave a log
       with at least one reading.
   * - register_file
     - The register-file report must hold the worst setup path of each of seven
       port groups (broadcast to slots, to tails and to handoff, slots to
       handoff, tails to handoff, handoff to write stage, write stage to SRAM) and the cell area of
       the slices. Every group must have a setup slack of zero
       or more at SS, and no timing exception in the SDC may name a slice, the
       split or a queue SRAM.
   * - floorplan
     - The floorplan check of the flow (outline, SRAM order, orientation and
       keep-outs, pin sides, layers, taps, scan flops) on the same database.
