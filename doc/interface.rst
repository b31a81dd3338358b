=====================
Gaylord-CMU interface
=====================

1. Ports
========

Gaylord-CMU takes atoms from the particle store on its north edge and sends
packets to the router on its south edge. The register port, clocks, resets and
scan ports enter on the west edge. Every port is listed below. The budget is the
external delay, counted from the mean clock arrival at the block's registers,
with a minimum of 0 and the maximum listed. For an input it is the arrival after
the clock edge, and for an output the time that the receiver takes before the
next edge. The clock periods listed are the rated ones and the shortest. In
``func`` mode either clock may run with a longer period; every rule of this
document then holds in cycles of that clock, except the access time of section
6.1, which holds at the rated periods.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 20 10 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (func)
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - 943 ps period
   * - ``clk_cfg``
     - in
     - 1
     -
     - west
     - 5.0 ns period, asynchronous to clk_core
   * - ``rst_core_n``
     - in
     - 1
     - clk_core, synchronized
     - west
     - 40% of the period
   * - ``rst_cfg_n``
     - in
     - 1
     - clk_cfg, synchronized
     - west
     - 40% of the period
   * - ``atom_valid``
     - in
     - 1
     - clk_core
     - north
     - 380 ps
   * - ``atom_data``
     - in
     - 96
     - clk_core
     - north
     - 380 ps
   * - ``atom_ready``
     - out
     - 1
     - clk_core
     - north
     - 380 ps
   * - ``pkt0_valid``, ``pkt1_valid``
     - out
     - 1
     - clk_core
     - south
     - 425 ps
   * - ``pkt0_dest``, ``pkt1_dest``
     - out
     - 3
     - clk_core
     - south
     - 425 ps
   * - ``pkt0_data``, ``pkt1_data``
     - out
     - 128
     - clk_core
     - south
     - 425 ps
   * - ``crd0_valid``, ``crd1_valid``
     - in
     - 1
     - clk_core
     - south
     - 425 ps
   * - ``crd0_dest``, ``crd1_dest``
     - in
     - 3
     - clk_core
     - south
     - 425 ps
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1
     - clk_cfg
     - west
     - 2.0 ns
   * - ``cfg_addr``
     - in
     - 8
     - clk_cfg
     - west
     - 2.0 ns
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - west
     - 2.0 ns
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - west
     - 2.0 ns
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - west
     - 2.0 ns
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - 40% of the period
   * - ``scan_in``
     - in
     - 16
     - bit 15 clk_cfg, others clk_core
     - west
     - 40% of the period
   * - ``scan_out``
     - out
     - 16
     - bit 15 clk_cfg, others clk_core
     - west
     - 40% of the period

In ``shift`` mode both clocks have a 10 ns period and every port has a budget of
40% of it. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and the clocks by
``BUFx4_ASAP7_75t_R``. The output loads are 2 fF on the atom port, 10 fF on the
packet ports and 5 fF elsewhere.

Every output is driven by a register, except ``atom_ready``, which is a register
ANDed with the inverse of the intake's registered copy of the synchronized core
reset so that it is low in the first reset cycle. ``scan_out[n]`` is the end of
scan chain n in the netlist and is tied to 0 in the RTL. ``scan_en`` must be 0 in
``func`` mode, and ``scan_in`` is then ignored. ``atom_data[95:86]``, ``atom_data[84]`` (box start) and
``cfg_wdata[31:10]`` are never read.

2. Transfers
============

2.1 Atom port
-------------

An atom is transferred at a rising edge of clk_core at which ``atom_valid`` and
``atom_ready`` are both high. The source must follow two rules:

* Once ``atom_valid`` is high it stays high until the atom is transferred, so
  ``atom_valid`` never falls before ``atom_ready``.
* ``atom_data`` stays unchanged while ``atom_valid`` is high and ``atom_ready``
  is low.

The block decides ``atom_ready`` from registered copies of the word on the
port, and these rules make that word the one it accepts. While ``rst_core_n`` is
low the source may withdraw or change the atom, because any atom taken then is
discarded by the reset (section 7).

The block transfers atoms at least 8 cycles apart. An atom is transferred no
earlier than its fifth cycle on the port, counting the cycles with
``atom_valid`` high and no transfer. The first atom after a box-end atom is
transferred no earlier than 25 cycles after it (its E25). With a source that is always
valid, no out-of-range atoms and credits that never limit, the block sustains at
least 95% of one atom every 8 cycles on a uniformly filled box (Gaylord-CMU
specification, section 13.3).

2.2 Packet ports
----------------

The packet ports have no ready signal and are flow-controlled by credits
(section 5). Each cycle with ``pktN_valid`` high carries one packet.
``pktN_dest`` and ``pktN_data`` are 0 while ``pktN_valid`` is low. The two ports are
independent and can both carry a packet in every cycle. In one cycle they can
carry two home packets, but never two packets to one neighbor.

3. Formats
==========

3.1 Atom word
-------------

The fields of ``atom_data`` are listed below. Positions are in mesh units
relative to the box origin.

=========== =========== =====================================================
Bits        Field       Format
=========== =========== =====================================================
[19:0]      x           unsigned, 4 integer bits [19:16], 16 fraction bits
[39:20]     y           as x
[59:40]     z           as x
[83:60]     q           charge, 24-bit two's complement
[84]        box_start   first atom of a box
[85]        box_end     last atom of a box
[95:86]     reserved    ignored
=========== =========== =====================================================

The block never reads ``box_start``. A box is closed by an atom with
``box_end`` set, which may be the same atom, and the source must end every box
this way. An atom whose integer position is 13 or more in any dimension is
accepted and dropped whole (section 4.3).

3.2 Contribution
----------------

A contribution is one 32-bit word, with the fields listed below. The value and
the index follow Gaylord-CMU specification, section 2.

========= ============ ======================================================
Bits      Field        Format
========= ============ ======================================================
[31:23]   index        local index lx + 8ly + 64lz at the destination
[22:0]    value        two's complement, in units of the charge's LSB
========= ============ ======================================================

3.3 Packet and destination
--------------------------

A packet holds four contributions. Slot s is in bits [32s+31:32s] of
``pktN_data``, and slots are filled from slot 0 upward. An empty slot of a
padded packet is 32'h0000_0000. A contribution of value 0 at local index 0 is
the same word, and both add nothing, so a receiver adds every slot.

``pktN_dest`` carries the destination code px + 2py + 4pz, where px, py and pz
mark the plus side in x, y and z. The codes are listed below.

==== =========== ====
Code Destination Name
==== =========== ====
0    own node    home
1    +x          x
2    +y          y
3    +x +y       xy
4    +z          z
5    +x +z       xz
6    +y +z       yz
7    +x +y +z    xyz
==== =========== ====

4. Packets
==========

4.1 Order
---------

The order of contributions within a destination is free, within a packet and
across packets. Packets to one neighbor leave in order. Home packets may leave
out of order across the three home queues, and home packets of one box may leave
after home packets of the next. Packets carry no box number.

4.2 Counts
----------

A padding follows every box-end and every flush. Between two paddings each
destination D receives exactly ceil(n_D / 4) packets, where n_D is the number of
contributions to D from the atoms that the later padding covers. Every
contribution of an atom is sent, including those of value 0, so n_D depends only
on the integer positions (Gaylord-CMU specification, section 2.3). No packet
holds contributions from both sides of a padding, and no packet holds padding
alone. Once the padding after a box-end is done, every contribution of the box
has left or is queued.

4.3 Out-of-range atoms
----------------------

An atom with an integer position of 13 or more in any dimension gives no
contribution. It raises ATOM_COUNT and DROP_COUNT by one and keeps its box flags,
so a box-end on it pads the box and raises BOX_COUNT.

4.4 Flush
---------

A write of 1 to bit 0 of CONTROL requests a flush. It covers every atom
transferred before ``cfg_req`` rises for that write, and no atom transferred
after ``cfg_ack`` rises for it. An atom transferred in between may fall on
either side. A flush does not close the box.

5. Credits
==========

The router grants each destination D a number of buffer places, which is written
to CREDIT_LIMIT[D] (0 to 1023). A reset of both domains sets every limit to 0, so
no packet leaves until the limits are written. The block keeps OUTSTANDING_D,
the packets presented to D on either port less the credits returned for D. It
presents a packet to D only when OUTSTANDING_D, counting that packet and any
other presented to D in the same cycle, stays within LIMIT_D.

The router returns one credit for each place it frees, as a one-cycle pulse of
``crdN_valid`` with ``crdN_dest``. The two return channels are independent of
the packet ports and of each other, so up to two credits return in one cycle,
for one destination or two. A return for D when no packet to D is outstanding
is ignored and counted in CREDIT_ERRORS.

Both the limits and the outstanding counts are kept through a reset of either
domain alone, and only a reset of both clears them. Writing the same limit again
is harmless. A limit can be raised at any time. A limit written below
OUTSTANDING_D stops new packets to D until enough credits return, and up to four
packets picked before the write took effect may still be presented. Packets to D
are not picked in the two cycles after a limit write reaches the drain
(Gaylord-CMU specification, sections 6.4 and 8.2). The number of packets
outstanding never exceeds the limit that was in force when they were picked.

A credit returned in cycle c can be used by a pick in cycle c + 4 at the
earliest, and the packet of that pick is on its port in cycle c + 6. Home
carries about 1.07 packets per cycle at full rate, so its limit must cover about
1.07 times the round trip in cycles, from a pick to the first pick that its
returned credit allows (Gaylord-CMU specification, section 6.4).

6. Register port
================

6.1 Handshake
-------------

The register port runs a four-phase handshake on clk_cfg:

1. The requester raises ``cfg_req`` with ``cfg_we`` (1 for a write),
   ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until ``cfg_ack``
   rises.
2. The block performs the access and raises ``cfg_ack``, with ``cfg_rdata``
   valid for a read. ``cfg_ack`` stays high and ``cfg_rdata`` unchanged until
   ``cfg_req`` falls.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. A new request may start once ``cfg_ack`` is
   low.

A write takes effect before ``cfg_ack`` rises. A read returns the value sampled
in the core in one cycle between the rise of ``cfg_req`` and the rise of
``cfg_ack``. At the periods of section 1 an access completes within 16 cycles of
clk_cfg while the core is not in reset. Bits [31:10] of ``cfg_wdata`` are never read, and
``cfg_rdata`` is valid only while ``cfg_ack`` is high after a read.

6.2 Register map
----------------

Every register is in the core domain. The reset class says what clears a
register: ``core`` is a core reset or a reset of both domains, and ``both`` is
only a reset of both domains. A configuration reset alone clears no register.
The map is listed below. Unused bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - R
     - constant
     - 0x434D5501
   * - 0x01
     - CONTROL
     - W1
     - core
     - Write 1 to bit 0 to request a flush (section 4.4). Bit 0 reads 1 from
       the write until the padding that it requests is issued. Bits [9:1] are
       ignored.
   * - 0x02
     - STATUS
     - R
     - live
     - Bit 0, atoms in flight, high from a transfer until the last
       register-file write of the last atom, 23 cycles later. A dropped atom
       counts for the same 23 cycles. Bit 1, a flush or
       box-end padding is pending.
       Bit 2, every queue is empty. Bit 3, neither packet port carries a packet,
       sampled a cycle before bits 0 and 1.
   * - 0x03
     - LATENCY_MAX
     - R, write clears
     - core
     - 6 bits. Largest latency, in cycles, from an atom's transfer to its last
       register-file write since the last reset or clear. Dropped atoms give no
       latency. A write clears the register first, so a latency recorded in the
       same cycle is kept. The specified value is 23 and the limit is 24.
   * - 0x04
     - ATOM_COUNT
     - R
     - core
     - Atoms transferred, dropped ones included. 32 bits, wraps.
   * - 0x05
     - DROP_COUNT
     - R
     - core
     - Atoms dropped out of range. 32 bits, wraps.
   * - 0x06
     - BOX_COUNT
     - R
     - core
     - Box-end atoms transferred. 32 bits, wraps.
   * - 0x07
     - PACKET_COUNT
     - R
     - core
     - Packets presented on both ports. 32 bits, wraps.
   * - 0x08 + D
     - CREDIT_LIMIT[D]
     - RW
     - both
     - 10 bits. Buffer places that the router grants destination D (0 to 7).
   * - 0x10 + D
     - CREDIT_OUTSTANDING[D]
     - R
     - both
     - 10 bits. Packets presented to D less credits returned.
   * - 0x18 + Q
     - QUEUE_LEVEL[Q]
     - R
     - core
     - 9 bits. Packets in queue Q (0 to 9), numbered as in Gaylord-CMU
       specification, section 6.1. A packet counts in the level until the
       cycle in which it is on its packet port.
   * - 0x22
     - CREDIT_ERRORS
     - R
     - both
     - Credit returns ignored because nothing was outstanding. 32-bit counter,
       wraps, cleared only by a reset of both domains.
   * - others
     - reserved
     - R
     -
     - Read 0. Writes are ignored and acknowledged.

Writes to read-only registers are ignored and acknowledged.

7. Resets
=========

``rst_core_n`` resets the core and ``rst_cfg_n`` the port side of the register
port. Each must be held low for at least 4 cycles of its own clock with that
clock running. The core enters reset at the third or fourth rising edge of
clk_core after ``rst_core_n`` falls, and leaves it at the third or fourth edge
after the pin rises. The port side of the register port enters reset at the
second or third rising edge of clk_cfg after ``rst_cfg_n`` falls, and leaves it
at the second or third edge after the pin rises. The reset of both domains is
formed in clk_core as the AND of the synchronized core reset and a second
synchronized copy of ``rst_cfg_n``, and ``rst_core_n`` is never seen in clk_cfg.
Both pins low together for at least 4 cycles of clk_cfg and 2 cycles of
clk_core (20 ns at the rated periods) make a reset of both domains. Resets
whose low periods are at least 2 cycles of clk_core apart are resets of one
domain each. Between these two cases either outcome may occur. At power-up both
pins must be low together for at least 4 cycles of clk_cfg and 2 cycles of
clk_core with both clocks running.

No port accepts a transfer while the logic behind it is in reset. The effect of
each reset at each port is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Port
     - Core reset alone
     - Configuration reset alone
     - Both
   * - Atom
     - ``atom_ready`` is low from the first cycle in reset until after the
       reset ends. Atoms transferred earlier and not yet fully written are
       discarded, with any of their contributions still in the block.
     - No effect.
     - As core reset.
   * - Packet
     - ``pktN_valid`` is low from the second cycle in reset. A packet on a port
       in the first cycle is valid and counts against the credits. Queued and
       open packets are discarded.
     - No effect.
     - As core reset.
   * - Credit
     - Returns are still counted, because the credit logic is outside the core
       reset. Limits and outstanding counts are kept.
     - No effect.
     - Returns are ignored and not counted. Limits, outstanding counts and
       CREDIT_ERRORS are cleared.
   * - Register
     - A new access waits until the reset ends. An access already acknowledged
       completes with the data sampled before the reset.
     - ``cfg_ack`` is low and the handshake state is dropped. Registers are
       kept. At a clk_core period longer than the rated one, ``cfg_req`` must
       be low from the fall of ``rst_cfg_n`` until 8 cycles of clk_core after
       it rises; a request held or raised in that time may be answered with
       the read data of the access that the reset cut short, or of a repeat
       of it, and leave the new access undone.
     - Port idle, every register at its reset value.

7.1 Bench tests of the resets
-----------------------------

Each case below is driven by the named test of the block's testbench
(``test=NAME``; the test list is in the Gaylord-CMU testbench notes, section
1). In these tests the scoreboard checks every packet and register read
against the bench's expected model, and the monitor checks the port rules
around each reset of this section.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Case
     - Bench test
     - What the test does
   * - Core reset alone in traffic
     - ``core_reset``, ``reset_alone``
     - ``core_reset``: a core reset at 16 offsets across a home burst with
       credits returning, the limits read back afterwards. ``reset_alone``: a
       core reset of 6 cycles in three boxes of mixed atoms.
   * - Core reset during a register access or an atom transfer
     - ``reset_sweep``
     - A core reset at 64 clk_core offsets of a read of CREDIT_LIMIT[5], ID or
       ATOM_COUNT, and the reset pin falling at 13 offsets around an atom
       transfer.
   * - Configuration reset alone in traffic
     - ``reset_alone``, ``credit_reinit``
     - ``reset_alone``: a read cut short two clk_cfg cycles after its request,
       then ID and every CREDIT_LIMIT read back. ``credit_reinit``: CREDIT_LIMIT
       written again after the reset, and once more in traffic.
   * - Reset of both domains in traffic
     - ``reset_alone``
     - Credit returns during the reset; every CREDIT_LIMIT and
       CREDIT_OUTSTANDING read 0 and CREDIT_ERRORS read afterwards.
   * - An access in the first cycle after a reset ends
     - ``reset_alone``, ``core_reset``, ``reset_sweep``
     - Atom port: the source holds atoms through each core reset, so that one
       is offered in the first cycle after it. Credit port: after the reset of
       both domains a return is checked to be sampled at the first edge after
       the core leaves reset. Register port: reads of ID and CREDIT_LIMIT are
       requested as each reset pin rises and wait for the reset to end; the
       bench does not check that such a request reaches the core in exactly
       the first cycle after the reset.
   * - Reset of both domains during a register write
     - none
     - Not driven by the bench: the outcome in section 8 is the design's and is
       not checked by a test.

8. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is listed
below. Where the order is free, the testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Both ports pick home in one cycle
     - Allowed only when two home credits are free. Both packets are presented
       in the same cycle and OUTSTANDING_0 rises by two.
   * - A credit return and a packet to one destination in one cycle
     - Both count. The packet adds one to OUTSTANDING_D and the return removes
       one.
   * - Two credit returns to one destination in one cycle
     - Both count. If only one packet is outstanding, one return is ignored and
       CREDIT_ERRORS rises by one.
   * - A credit return within one cycle of a packet to the same destination,
       with nothing else outstanding
     - Counts against that packet, from a return in the cycle before the
       packet is on its port onwards. A router never returns a credit for a
       packet it has not received.
   * - A queue written and read in one cycle
     - The write goes first and the read waits. Nothing is seen at the ports
       beyond the order that is free already.
   * - A flush meets a box-end with no atom transferred between them
     - One padding. Every partial packet is padded once, and the box is closed.
   * - A flush while a flush or box-end padding is pending, or in the cycle
       that issues that padding
     - Merged into that padding. No atom is transferred while a padding is
       pending.
   * - A flush after a padding is issued
     - A second padding follows. It adds packets only for slices that hold a
       partial packet then.
   * - A flush and an atom transfer close together
     - The atom falls on either side of the flush (section 4.4).
   * - A write to CREDIT_LIMIT while packets to D are picked
     - Picks to D stop for two cycles, and the new limit applies to later picks
       (section 5).
   * - A write to LATENCY_MAX in the cycle in which a latency is recorded
     - The write clears first, and the register holds the new latency.
   * - A read of a counter or level while it changes
     - The value of one cycle within the access (section 6.1).
   * - A register access during a core reset
     - Waits until the core reset ends, then completes on the values after the
       reset.
   * - A core reset during a register access
     - The access is performed once, either before the reset or after it ends.
       A read acknowledged before the reset returns the value sampled before it.
   * - A reset of both domains during a register write
     - A write whose request is dropped is never performed after the reset
       ends, so every register reads its reset value afterwards. A request
       held through the reset is served again after it.
   * - A configuration reset during a register access
     - ``cfg_ack`` falls and the handshake state is dropped. A write may or may
       not have taken effect, and a request held through the reset is served
       again after it. Every write in the map is harmless when repeated. A
       second CREDIT_LIMIT write sets the same limit, and a second flush pads
       only what is partial at that time. At a clk_core period longer than the
       rated one, the request must be dropped (section 7).
   * - An atom held on the port through a core reset, or offered in the first
       cycle after it
     - Transferred at the first edge at which ``atom_ready`` is high. The source
       must not rely on ``atom_ready`` being high or low in that cycle.
   * - A register access in the first cycle after a reset of either domain ends
     - Served normally. After a configuration reset no acknowledge left from an
       earlier request is taken for it. At a clk_core period longer than the
       rated one, an access after a configuration reset starts no sooner than
       section 7 allows.
   * - A credit return in the first cycle after a reset of both ends
     - Counted against an outstanding count of 0, so it is ignored and raises
       CREDIT_ERRORS.
