=======================
Gaylord-CMU integration
=======================

1. Block
========

Gaylord-CMU (level and top module ``cmu``) is a flat hard macro on ASAP7 with
ten ``fakeram_256x128`` queue SRAMs inside it. Each node chip places two
instances, one for each half of its particle store. The block takes atoms from
the particle store on its north edge and sends packets to the router on its
south edge, and its register port, clocks, resets and scan ports enter on the
west edge. Ports, transfers and the register map are specified in Gaylord-CMU
interface, and the design in Gaylord-CMU specification.

The figures in this document come from run T25, and each names it; release
1.0 (run T20c) is described in the run records. Run T25 is the layout of
run T24 (a clean checkout of 4e6471a, RTL as at b0f0867) with the closing
repair of Gaylord-CMU specification, section 11.6 (flow 39d83a8), under
the constraints that bound ``rst_cfg_n`` into its clk_core synchronizer
(section 3). It is signed off: ``make signoff`` gave SIGNOFF PASS with the
scan shift simulation and every own check passing (Gaylord-CMU
specification, section 14, and Gaylord-CMU runs, record T25). Figures that
rest on the SRAM's typical-only Liberty are marked as estimates.

The hand-off views are built from the final database by ``make handoff``,
which runs the flow's hand-off target, into ``build/cmu/handoff``. They are
listed below.

====================== ==============================================================
File                   Contents
====================== ==============================================================
``cmu.gds``            layout, top cell ``cmu``, with an empty ``fakeram_256x128`` cell
``cmu.lef``            abstract with signal pins on the die edges and supply pins on M9
``cmu_ss.lib``         timing model at SS (0.63 V, 100 C), ``func`` mode
``cmu_ff.lib``         timing model at FF (0.77 V, 0 C), ``func`` mode
``cmu.v``              netlist with fill, decap and tap cells, without supply nets
``cmu.spef``           parasitics, for SS and FF alike
``cmu_MODE_C.sdc``     constraints of mode ``func`` or ``shift`` at corner ``ss`` or ``ff``
``register_file.txt``  packing register file: cell kinds, area, slack per port group
``readback.txt``       result of reading every view back
``pinmap.txt``         outline, pin map by edge and the M9 straps, from the final database
====================== ==============================================================

The views of run T25, with their sizes in bytes: ``cmu.gds`` 176,862,644,
``cmu.lef`` 78,812, ``cmu_ss.lib`` 427,039, ``cmu_ff.lib`` 425,668,
``cmu.v`` 24,391,099, ``cmu.spef`` 211,538,108, ``cmu_func_ss.sdc`` and
``cmu_func_ff.sdc`` 8,328 each, ``cmu_shift_ss.sdc`` and
``cmu_shift_ff.sdc`` 5,585 each. Every line of their read-back passed
(section 9).

The kit's SRAM has no layout, so the SRAM cell of the GDS is empty and DRC and
LVS treat it as a black box, as in the block's own sign-off. The kit has one
set of extraction rules, so one SPEF serves both corners. Each timing model
is written in a session with only its own corner loaded, from the functional
constraints with the port drivers taken out, because a clock port's driving
cell would otherwise be counted into every arc. The models carry the
supplies as input pins without arcs, and the clock insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins. The
chip must time them with propagated clocks. With ideal clocks OpenSTA takes
the clock tree path off every arc, and with both corners in one session it
took the SS corner's clock tree path off the FF arcs. The models time the
block in ``func`` mode only, so shift timing at the chip uses the netlist and
the SPEF with the ``shift`` constraints.

2. Outline and pins
===================

2.1 Outline
-----------

The outline, frozen with the RTL in run T1, is listed below as
``pinmap.txt`` of run T25 gives it.

=================== ==========================================================
Item                Value (run T25)
=================== ==========================================================
Die                 560.304 x 91.800 um, origin at the south-west corner
Core                558.144 x 89.640 um, 1.08 um inside the die on every side
Signal layers       M1 to M7
Supply layers       M8 inside the block, M9 for the supply pins
Obstruction         M1 to M9 from x = 0 to 559.224 um over the full height
=================== ==========================================================

The abstract obstructs every layer up to M9 over the die except a strip of
1.08 um along the east edge, which holds no shape of the block. Cells of the
block stay inside the core, so the block needs no halo of its own beyond the
chip's rules for rows beside a macro.

2.2 Pin map
-----------

Every signal pin is a rectangle of 0.024 by 0.240 um on the die edge. The pins
of run T25 are listed below by edge, in order from west to east on the north
and south edges and from north to south on the west edge. Coordinates are pin
centers in um.

.. list-table::
   :header-rows: 1
   :widths: 10 8 36 22 12

   * - Edge
     - Layer
     - Order
     - Span
     - Pitch
   * - North
     - M5
     - ``atom_valid``, ``atom_ready``, ``atom_data[0]`` to ``atom_data[95]``
     - x = 38.268 to 61.548
     - 0.240 um
   * - South
     - M5
     - ``pkt0_valid``, ``pkt0_dest[0:2]``, ``pkt0_data[0:127]``,
       ``crd0_valid``, ``crd0_dest[0:2]``, then the same for port 1
     - x = 520.044 to 559.068
     - 0.144 um
   * - West
     - M4
     - ``scan_in[0:15]``, ``scan_en``, ``cfg_req``, ``cfg_we``,
       ``cfg_addr[0:7]``, ``cfg_wdata[0:31]``, ``rst_core_n``, ``clk_core``,
       ``clk_cfg``, ``rst_cfg_n``, ``cfg_ack``, ``cfg_rdata[0:31]``,
       ``scan_out[0:15]``
     - y = 87.084 to 1.836
     - 0.768 um
   * - Over the block
     - M9
     - ``VDD`` and ``VSS`` straps, section 5
     - full height
     -

The north edge holds 98 pins, the south edge 272 and the west edge 112. The
atom pins are centered above the intake and spline unit, the packet and credit
pins end at the east core edge, and the clocks sit in the middle of the west
edge.

3. Port budgets
===============

Each port's external delay counts from the mean clock arrival at the block's
registers, with a minimum of 0 and the maximum listed in Gaylord-CMU
interface, section 1. The budgets and the neighbors that they assume are
listed below, with the time that they leave inside the block (Gaylord-CMU
specification, section 13.2).

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 28 24

   * - Ports
     - Clock
     - Budget
     - Neighbor
     - Inside the block
   * - ``atom_valid``, ``atom_data``, ``atom_ready``
     - clk_core
     - 380 ps
     - particle store, abutting on the north edge
     - 535 ps
   * - ``pktN_*``, ``crdN_*``
     - clk_core
     - 425 ps
     - router, across a channel to the south
     - 490 ps
   * - ``cfg_*``
     - clk_cfg
     - 2.0 ns
     - register requester on clk_cfg, west edge
     - 2,972 ps
   * - ``rst_core_n``, ``scan_in[0:14]``, ``scan_out[0:14]``, ``scan_en``
     - clk_core
     - 40% of the period
     - reset and test control
     -
   * - ``rst_cfg_n``, ``scan_in[15]``, ``scan_out[15]``
     - clk_cfg
     - 40% of the period
     - reset and test control
     -

The budgets assume that inputs are driven by ``BUFx2_ASAP7_75t_R`` and the
clocks by ``BUFx4_ASAP7_75t_R``, and output loads of 2 fF on the atom port,
10 fF on the packet ports and 5 fF elsewhere. The resets feed only two-flop
synchronizers, so each is bounded by one period of its own clock with hold
released; the bound ignores clock latency and so adds the mean register
arrival of its clock, which the hand-off constraints hold as the constants
``clk_core_mean`` and ``clk_cfg_mean`` of their corner (645.4 and 174.4 ps at
SS in run T25). ``rst_cfg_n`` also feeds a second synchronizer, in clk_core,
for the reset of both domains; its path there has a bound of its own,
565.8 ps from the pin (the share that ``rst_core_n`` has behind its input
delay), counted from clk_cfg behind the pin's 2.0 ns input delay, so that the
two pins' paths into their clk_core synchronizers differ by far less than
resets 2 clk_core cycles apart at the pins allow (Gaylord-CMU specification,
section 8.3). The crossings between clk_core and clk_cfg are bounded by one clk_core
period and released from hold. In ``shift`` mode both clocks run at 10 ns and
every port has 40% of it.

The block's own constraints count the budgets from the clock arrival at a
reference register near the mean, which a helper of the sign-off tools finds
on the built tree. The hand-off constraints, one file for each mode and corner,
hold the early and late mean register arrival of that corner as constants
instead (``clk_core_early``, ``clk_core_late`` and the same for clk_cfg). Each
input delay gains the late mean for setup and the early mean for hold, and each
output delay loses them, so that the files read without this flow and time
the ports as the flow does. The read-back compares the worst port slack of
every port group under both sets of constraints.

4. Clocks
=========

The clocks enter on the west edge. clk_core's tree is built by the stock
tree builder and balanced by the flow's scripts, first on placement
parasitics and again on a global route's, and the ECO then sizes its
leaves for slew, splits slow leaves and two SRAM feeds, delays the
capture clocks of setup-critical registers (useful skew), and at the end
moves or buffers the slowest register clock pins and delays the leaf of the
earliest port registers (the clock fix), and the closing repair delays the
leaf of any port registers still more than 40 ps ahead of the mean at SS or
FF; the trunk and
spine of Gaylord-CMU specification, section 11.5, are not built as
structures of their own. clk_cfg serves only
the port side of the register-port crossing. The insertion
delay from the clock pin to the registers in the final database of run T25
is listed below.

==================================== ============ ============ =====
Figure                               SS           FF           Run
==================================== ============ ============ =====
clk_core mean insertion              645.4        407.8        T25
clk_core early and late mean         601.9, 689.0 381.4, 434.3  T25
clk_core least and largest           580.6, 729.3 369.0, 465.3  T25
clk_core skew                        148.7        96.3         T25
SRAM clock pins, least and largest   361.8, 472.6 236.5, 302.8  T25
clk_cfg mean insertion               174.4        100.0        T25
clk_cfg early and late mean          160.7, 188.1 92.7, 107.4   T25
==================================== ============ ============ =====

Values are in ps. The mean is taken over the flops of the clock (10,591 on
clk_core and 77 on clk_cfg, the SRAMs left out), midway between the early and
late arrival with the 5% derates. The early and late means are the constants of
the hand-off constraints. The SRAM clocks arrive about 200 ps ahead of the
registers at SS on purpose (Gaylord-CMU specification, section 11.5), and the
SRAM figures are estimates, since the SRAM has a typical view only.

The chip's tree must balance its registers that talk to the block against the
block's mean register arrival, which is the clock's arrival at the ``clk_core``
pin plus the mean insertion. The timing models carry the insertion in their
arcs, so the chip's timing sees it, but a tree builder that does not read the
models must be given the mean insertion as the insertion delay of the
``clk_core`` pin.
The SRAM clock pins are set against the register tree inside the block and
need nothing from the chip. In run T25 sign-off finds the port registers
within 39.8 ps of the mean at SS, 42.3 ps at TT and 44.3 ps at FF (the
latest, the drain's packet registers, after the mean), against the 47.15 ps
that it allows; a chip-level tree that moves the block's mean by more than
2.8 ps at FF takes them beyond it. The register tree's skew of 148.7 ps at
SS is mostly the ECO's useful-skew delays, which stand behind registers
that are not port registers (Gaylord-CMU specification, section 11.6).

5. Supply
=========

``VDD`` and ``VSS`` are straps on M9, 1.6 um wide, across the full height of
the block. In run T25 there are 55 VDD and 55 VSS straps, in pairs 2.6 um
apart (VSS x = 4.320 to 552.952 um, VDD x = 6.920 to 555.552 um), with gaps of
8.343 to 16.700 um between neighbouring straps of one rail. The chip joins them from above (V9 and Pad) or with M9 of its
own that lines up with them. The straps stop about 1 um inside the north and
south die edges, so they cannot be joined by abutment.

The specification allows a static drop of 2% per rail (12.6 mV at 0.63 V)
inside the block, measured from its M9 supply pins, with each SRAM taken as
3 mW. This is the block's own share of the chip's budget, because the drop of
the chip's grid up to those pins adds to it. Run T25 measured 1.53% on VDD
(10.7 mV, at queue 7's SRAM clock buffer at x = 484.8 um near the north
edge) and 1.24% on VSS (8.69 mV, at a clock buffer of the register tree at
x = 192.7 um), static, with the supply applied at every M9 strap, so the
block's share is met with 0.47 points to spare. Sign-off takes each SRAM at
6 mW, twice the specification's 3 mW. The sign-off power of run T25 is
95.97 mW at TT on
``test=workload`` (estimate, resting on the SRAM's typical model; 60.05 mW
of it is the SRAMs as sign-off takes them).

6. Placement on the node chip
=============================

The two instances stand with their north edges against the particle store
and their south edges toward the router. The north edge may abut the
particle store, whose pins must then meet the atom pins of section 2.2 on the
same M5 tracks. The router sits across a channel, as the 425 ps budget
assumes.

The abstract allows both flips. The second instance may be placed mirrored
about the vertical axis (MY), which brings its packet and credit pins to its
west end, next to the packet pins of an unmirrored instance to its west, and
moves its clock and register pins to its east edge. A flip about the horizontal
axis would put the atom port on the south edge and is not meant for this chip.
A mirrored copy must be placed so that its pins fall on the chip's M4 and M5
tracks (for example with ``place_macro``) and its M9 straps meet the chip's
supply grid. Each instance has clock, reset, register-port and scan pins of
its own, and the two share no signal inside the block.

7. Scan
=======

Every flop is a scan flop, and the SRAMs are not on the chains. In ``shift``
mode ``scan_en`` is held at 1, which also opens every clock gate, and both
clocks run at 100 MHz from the tester. The chains of run T25 are listed below
(Gaylord-CMU specification, section 9.2).

====== ========= ============= ==========================================
Chains Clock     Length (T25)  Region
====== ========= ============= ==========================================
0-14   clk_core  706 to 707    along the strip, ordered along the clock tree
15     clk_cfg   77            register port, clk_cfg side
====== ========= ============= ==========================================

``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. No chain mixes
clocks, so no lockup latch is needed. A shift takes 707 cycles, 7.07 us at
100 MHz. Each stage inverts, so a chain of odd length returns its input
inverted and the tester must expect that. In ``func`` mode ``scan_en`` must be
0, and ``scan_in`` is then ignored.

OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
in ``shift`` mode the registers behind the clock gates are untimed there,
under the block's own constraints and the hand-off ones alike (14,177
endpoints in run T25). The sign-off run times them; shift setup and hold
are met at SS, TT and FF in run T25 (hold at FF +3.2 ps, at a scan input
of the split's broadcast copy; Gaylord-CMU specification, section 14).

8. Resets and register port
===========================

Each clock domain has its own reset pin, active low, and each may be reset
alone while the other runs. The effect of each reset at each port, the
minimum pulse of 4 cycles of its own clock and the reset of both domains at
power-up are specified in Gaylord-CMU interface, section 7. Resets whose low
periods are at least 2 clk_core cycles apart at the pins are resets of one
domain each; the chip keeps that separation at the pins, and the block's
constraints keep the skew of its own paths inside it. No port accepts a
transfer while the logic behind it is in reset. In particular ``atom_ready`` is
low from the first cycle of a core reset, and credit returns are still
counted during it.

The register port runs a four-phase request and acknowledge handshake on
clk_cfg, specified in Gaylord-CMU interface, section 6.1. The requester must
hold ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` from the rise of ``cfg_req``
until ``cfg_ack`` rises, and may start a new access only once ``cfg_ack`` has
fallen. At a clk_core period longer than the rated one, the requester also
drops ``cfg_req`` when ``rst_cfg_n`` falls and raises it again no sooner than
Gaylord-CMU interface, section 7, allows.

9. Read-back
============

Every view is read back in a session of its own after it is written, and the
result is written to ``readback.txt``. The checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Check
   * - GDS
     - KLayout: one top cell ``cmu``, its bounding box equal to the die of the
       final DEF, shapes on M1 to M9 and V1 to V8, no empty cell but the SRAM,
       and a label of every LEF pin on its shape.
   * - LEF
     - Pins against the netlist's ports with their directions, each signal pin
       a single shape on its edge's layer and touching that edge, ``VDD`` and
       ``VSS`` on M9 alone, and the size equal to the die.
   * - Liberty
     - OpenSTA: both models hold every port of the netlist with its direction,
       setup and hold arcs at every input of the atom, credit and register
       ports that a cell reads, and a clock-to-output arc at every output of
       them. The FF model gives a shorter clock-to-output than the SS model at
       every output group.
   * - Netlist, SPEF, SDC
     - OpenSTA, for each mode at SS and FF: the netlist links with only fill,
       decap and tap cells left without a timing view, every driver with a load
       is annotated from the SPEF, the constraints read without a warning,
       they leave exactly as many endpoints unconstrained as the flow's
       constraints do, and the worst setup and hold slack of each port group
       is within 5 ps of that under the flow's constraints.
