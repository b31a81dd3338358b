# Gaylord-CMU

Gaylord-CMU is the atom-to-mesh charge-mapping unit of a molecular dynamics
node ASIC. It takes one atom every eight cycles, spreads its charge over the
4x4x4 mesh points around it with cubic B-spline weights, splits the 64
contributions between the home node and its seven plus-side neighbours, packs
them into 128-bit packets in a flip-flop register file, queues them in ten
`fakeram_256x128` SRAMs and drains them over two packet ports to the router.
It is hardened on ASAP7 as one flat macro, level and top `cmu`, at 943 ps
(1.06 GHz) at the SS corner (0.63 V, 100 C).

![Routed cmu, run T1: standard cells and fill in blue, the ten queue SRAMs in orange](runs/cmu_routed.png)

The picture shows the routed and filled block of run T1 (see
`runs/runs.rst`), drawn from its final DEF without wires. The placed block of
run T8, with each unit in its region and the channels of 28 to 42 um, is
below: register port (magenta), spline unit (brown), lanes and sequencer
(blue), the split's broadcast copies (teal) beside the slices (green) in the
channels, each queue (purple) beside its SRAM (orange), and the drain
(yellow) at the east end.

![Placed cmu, run T8, cells coloured by unit](runs/cmu_placed.png)

## Status

The design is **not signed off**, and no run of the current RTL has been
routed to the end. The last routed database and whole sign-off run are
those of run T1 (RTL 22b0b2f): SIGNOFF FAIL, with setup missed by 358.9 ps
and hold by 130.0 ps, a global route overflow of 991 at the bank entry, 928
router violations after four passes and a static IR drop of 10.03% against
2%. Release 1.0 has not been made, because no routed database of the
current RTL exists.

Since then (records T2 to T8 in `runs/runs.rst`):

- The units are placed in their regions, each channel's units in columns,
  inside the frozen outline (die 560.304 x 91.800 um, 51,435.9 um2). With
  channels of 22 to 42 um, T4's detailed route kept 18,659 violations after
  five passes, all in the channels, whose middle rows repair and hold had
  filled to 68 to 78% (T6: 62 to 78%). The channels are now 28, 26, 42, 40
  and 42 um, each blocked to other units while its own are held, with the
  split's broadcast copies in their slices' columns. After hold repair the
  channels' rows hold 40 to 62% (T8), and its global route overflows by 22.
- Setup: the results that crossed the strip to the drain in one cycle are
  registered or split (design review, sections 2.1 to 2.3, runs R5 and R6,
  and home selection's second copy of its targets, H1). At the flow's
  placement estimate T8 reaches -156.6 ps after hold repair (TNS -1.6 ns),
  worst the drain's pick into the queues' read selects (design review,
  section 2.1, case P4). On global-route parasitics it falls to -532.9 ps
  and -129.3 ns, in the read data chains into the drain, the read selects
  and the slices' handoff registers. Repair on those parasitics (T6r, T8r)
  narrows but does not close that gap.
- Hold: every SRAM clock is taken 90 to 175 ps ahead of the register mean,
  counted from the registers that drive it, and hold buffers fell from
  12,953 (T4) to 4,021 (T8). The scan chains are ordered along the built
  tree and start and end at the west end (S3).
- IR drop: the grid now has 55 M9 pairs (33 before), spread evenly at most
  10.8 um apart outside the channels and 16.8 um inside them. The own
  estimate on sign-off's basis gives 1.25% on VDD and 1.36% on VSS with the
  vectorless load shape and 0.73% with the workload's (I16, on T8's
  placement; specification, section 12).
- Testbench: `test=queue_full` now fills home queue 2 to 256 packets and
  times reads into its writes, so mutant 96 of the b0f0867 check is caught;
  CI on a clean checkout of the integration commit 902a2d6 gave 28 of 30
  mutants and 18 of 20 in control logic, and 100% of lines and branches
  (run F5).
- The ECO stage ran on T1's routed database up to its incremental route
  (E1): it mended the slew misses, and hold on the routed clocks needed
  11,270 more buffers, so hold must be met before routing.
- `make signoff` fails unless the verdict is PASS, or OPEN with every failure
  pending, and the scan simulation and every own check pass.

T8's detailed route, started as a routability probe before its timing
closes, left 16,243 violations after two passes, where T4 had 47,738 after
two and 18,659 after five. It was stopped at landing, so whether it
converges is not known.

Open, with the best figures: setup (T8 -156.6 ps after hold repair at the
flow's estimate and -532.9 ps at global route, not routed), the clock tree
(T8: mean 588.5 ps and skew 60.4 ps at SS after balancing, no scripted
trunk and spine), hold (4,021 buffers in T8, not routed), global route
overflow (T8: 22; T6 8 with the narrower channels), detailed routing (T4:
18,659 after five passes; T8 16,243 after two, stopped), IR drop (not measured by sign-off since T1),
and the release. Every open item stands in `signoff/pending`.

The table below compares each target with the latest measured figure, which
names the run and commit that gave it (see `runs/runs.rst`).

| Target | Limit | Measured | Run | State | Note |
|---|---|---|---|---|---|
| Throughput on a uniform box, no back-pressure | at least 95% (the bench fails below it) | 97.01% (signoff bench, `test=workload`) | F4, b0f0867 | met | The reference model gives 97.10% on 2,000 atoms, seed 1. |
| Acceptance to last register-file write | at most 24 cycles | 23, read exactly by every bench run (LATENCY_MAX) | V5, 4eaa6cf | met | |
| Control outputs known after both resets (four-state) | never unknown | 6 of 6 atoms accepted, 96 packets, 0 unknown samples (own check `four_state`, on the RTL and on the synthesized netlist) | R5, 1819669 | met | Not run on the RTL of R6 or on a placed database since T1 |
| clk_core setup at SS, placed, ideal clocks | 943 ps, WNS no worse than -47 ps at placement | WNS -179.1 ps, TNS -4.4 ns; worst the drain's pick into queue 3's read select | T8, 00737f3 | open | T6: -188.7 ps, TNS -0.21 ns; T5 -229.3 ps; T4 -385.6 ps (home selection to the drain); -138.9 ps in T1 with the units out of their regions |
| Register-file slices, worst setup slack per port group | reported, no violation | broadcast to slots -76.4, to tails -50.3, to handoff -112.1, slots to handoff +604.3, tails to handoff -80.7, handoff to write stage -116.9, write stage to SRAM +512.2 ps (placed, ideal clocks) | T2d, a67f94a | open | T1 routed: worst -358.9 ps (broadcast to handoff) |
| Register-file cell area | reported | 3,568.2 um2 (placed) | T2d, a67f94a | reported | 3,544.8 um2 in T1's final database |
| Starting utilization | 53% | 53.04% at the floorplan, in the outline frozen with T1 | T2, a67f94a | met | |
| Outline | strip of about 5:1, height set by the neighbouring blocks | core 558.144 x 89.640 um, aspect 6.23, die 51,435.9 um2 | T1 and T2 | open | The height is fixed, so the length follows the synthesized area, which is over its estimate. |
| SLVT share | at most 32% of cells | 7.2% of the placed cells | T2d, a67f94a | met | 8.5% in T1's final database |
| Standard cells | about 50,000 (estimate) | 85,652 after synthesis | T6, b0f0867 | reported | T2 85,806, T5 85,615. Per unit, with causes, in the specification, section 3 (T2) |
| Scan chains | full scan, 16 chains, no chain across clocks | 16 chains of 10,668 flops (706 to 707 on clk_core, 77 on clk_cfg), none ending on a synchronizer | F5, 902a2d6 | met | Floorplan check on CI's globally placed database; the chains are ordered along the built tree in the scan stage (S3, T8) |
| Scan shift through every chain | each chain shifts at its length | 16 of 16 chains, 2,133 shift cycles (`make scan` on the database after hold repair, chains ordered along the tree) | T3, a67f94a | met for T3 | Zero-delay cell models: this proves the connections, not hold in shift. T1's final netlist passed too. |
| Mutants caught by the bench | 85% of 30, 70% of 20 in control logic | 93.3% of 30, 90.0% of 20 | F5, 902a2d6 | met | Mutant 96 of the b0f0867 check (home queue 2's full register) is now caught by `test=queue_full` (`tb/notes.rst`) |
| Line and branch coverage of the RTL | at least 90% each | 100% of 908 lines, 100% of 312 branches | F5, 902a2d6 | met | The unreachable lane saturation is left out with its proof. F4 (b0f0867): 99.67% and 99.36% |
| clk_core tree, port registers | within 47 ps of the mean latency | T1 routed: -45.4 to +86.5 ps at SS, -32.9 to +69.1 ps at FF | T1, 22b0b2f | open | T8 after balancing: mean 588.5 ps, skew 60.4 ps at SS (placement parasitics) |
| Setup, routed | no violation in either mode at SS and FF | sign-off func SS -358.9 ps, TT -118.2 ps, FF -17.0 ps | T1, 22b0b2f | open | T8 not routed: -156.6 ps after hold repair at the placement estimate, -532.9 ps on global-route parasitics |
| Hold, routed | no violation in either mode at SS and FF | sign-off func SS -118.8 ps, TT -114.4 ps, FF -130.0 ps | T1, 22b0b2f | open | T8: 4,021 hold buffers, +9.2 ps after repair at the placement estimate, -119.3 ps on global-route parasitics (T4 12,953 buffers); on T1's routed parasitics 11,270 more were needed (E1) |
| Global route | no overflow, signal on M2 to M7 | 22 after ten passes (M6 12, M4 5, M2 4, M5 1) | T8, 00737f3 | open | T6 (channels of 22 to 42 um): 8; T4 14; T5 258 in channel 3; 2,435 in T3; 991 in T1 |
| Detailed route | no violation | 928 after four passes | T1, 22b0b2f | open | T8 (channels of 28 to 42 um, overflow 22) stopped after two passes at 16,243, most in the channels; T4 (overflow 14) stopped after five at 18,659; T3 stopped after two at 111,976 |
| Static IR drop per rail | at most 2%, each SRAM taken as 3 mW | 10.03% on VDD, 8.48% on VSS (sign-off) | T1, 22b0b2f | open | Own estimate on sign-off's basis for the grid of the flow: 1.25% VDD, 1.36% VSS with the vectorless load shape, 0.73% with the workload's (I16, T8's placement); sign-off adds the limit's 3 mW to each SRAM's own 3 mW |
| Antennas | no violation | none found (sign-off antenna) | T1, 22b0b2f | met, no rules | The kit's technology LEF holds no antenna rules |
| DRC, LVS | no class of error beyond a stock block's; clean | DRC: 13 deck rules in the sample; LVS: 101 shorts | T1, 22b0b2f | open | |
| RTL against the netlist (sign-off rtl) | every register's next state equal | passes on the synthesized database, 11,192 of 11,195 proved, 3 by random runs | L2, a67f94a | met on synthesis | 3,151 of 11,118 differed in T1 |
| Whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL | T1, 22b0b2f | open | |

## Known weaknesses

The following weaknesses were found by tests, probes or reasoning and are not
yet closed.

- The clock gates of the broadcast copies and of the slots take their
  enables from decoded hits, and each gate is clocked a subtree ahead of its
  registers. After the tree of T1 these enables missed setup by up to
  165.7 ps before repair (record T1).
- The units are held in their regions by a script that lays their cells
  into rows and fixes them while the rest is placed again, because the
  placer's own regions diverged (GPL-0307, run T2a). Their arrangement inside
  a channel is the script's, not the placer's. With one order for a whole
  channel, global route overflowed by 190,774 after one pass (T2).
- The sign-off rtl check pairs registers by name and reports a register
  whose name means another flop on the other side as differing, without
  matching it by function. The packed arrays of a67f94a give both sides the
  same names (run L2); a routed database of that RTL has not been checked.
- The ECO stage has run only on T1's routed database and only up to its
  incremental route (E1). On the routed clocks hold needed 11,270 more
  buffers and 23,127 nets to be routed again, so the stage cannot mend hold
  that was missed before routing. Its legalization, detailed route and
  setup passes have not been seen to work.
- The static IR drop of T1 is 10.03% on VDD and 8.48% on VSS against 2%.
  The current grid has not been measured by sign-off. The own estimate on
  sign-off's basis gives it 1.39 to 2.60% depending on the load shape, most
  of it along the M1 and M2 rails between strap pairs, and a grid with M9
  pairs at most 10.8 um apart 0.73 to 1.04%; that grid cost a global route
  of T4's placement 112 more overflows (specification, section 12). The
  loads are scaled estimates, not a workload on the netlist. Sign-off adds
  the locked limit's 3 mW to each SRAM's own 3 mW, so it takes 6 mW per SRAM
  where the specification says 3 mW.
- Ordering the scan chains along the built tree cut the hold buffers on
  scan inputs alone from 6,516 (T2d) to 3,431 (T3), but 2,835 scan inputs
  still miss the 10 ps hold margin at FF before repair when the order comes
  from the FF arrivals (T4). The hold report finds links whose capture clock
  is 23 ps later than the launch clock where the order's own measure puts
  them within 3 ps: the order reads one arrival per flop, while the check
  compares the launch's early arrival with the capture's late one, which at
  FF differ by up to 13.5 ps at one pin (record T4). The hold
  buffers in front of logic (5,533 in T4) are not addressed.
- The register stages of the design review, sections 2.1 to 2.3, and home
  selection's second copy of its targets are built (R5, R6, H1), but no
  database with them has been routed. In R5 the case W3 (a reset of both
  domains of one cycle during a limit write) is reachable only in the unit
  bench, the output unit bench's timing changes pass on the old RTL too,
  STATUS bit 3, PACKET_COUNT and CREDIT_ERRORS lag the ports by one more
  cycle, and the drain's registered address and data load in every cycle
  without a clock gate.
- The channels between SRAMs were the routing limit up to T6 (middle rows
  68 to 81% after repair and hold, T4's detailed route left 18,659
  violations there after five passes). The wider channels of T8 hold 40 to
  62%, but no database with them has been routed to the end, and the rows
  west of the bank are fuller (39% at synthesis against 34%).
- Timing on global-route parasitics is about 400 ps worse than at the
  flow's placement estimate (T6, T8): the read data chains into the drain,
  the read selects and the drain's clock branch show slews over the limit
  there that placement does not see. The chain nets cross the SRAM pairs
  on M6 and detour to free tracks (T8: about 90 um routed for 47 um of
  span), which the placement estimate does not model. Repair
  on the global route's parasitics takes about 50 minutes and is undone in
  part by the incremental route that follows it (T6r).
- The SRAM clocks are fed from higher in the tree through a feed buffer
  each, chosen with placement parasitics at SS; five of ten stay 6 to 45
  ps short of their target in T8 (queues 8 and 9 by 44 and 45 ps), and the
  feeds have not been checked on a routed database.
- The broadcast clock gates drive their registers through long leaf nets, so
  824 of 10,617 clock pins exceed the 60 ps clock slew limit at TT (worst
  421.0 ps), and the packet port registers end up to 94.8 ps from the mean.
- A probe once reported packet data that disagreed with its own per-queue
  model in `test=directed`. The likely cause is the order in which
  `cmu_home_select` gives two home packets of one cycle their queues, which
  the specification leaves open: a model with the other order fails the same
  way. The probe is not in the repository, so this is not proven. A queue
  probe found no bad SRAM read in 61,601 reads.
- Only home queue 2 is ever filled, in `test=queue_full`, with one home
  packet formed per cycle. The pick order is compared exactly only in its own
  section of `test=directed`, and CONTROL bit 0 is observable only with the
  core clock slowed to 40 ns.
- The admission check against the reference model holds only for a box in
  which no queue fills. Mutant 20 of run V4, in the y excess bound, survives
  because no such box that shows it was found.
- The latency figure is the design's own LATENCY_MAX register as the bench
  reads it, now compared with exactly 23 in every run. The bench does not
  time the last register-file write itself, and the mutant that holds the
  LATENCY_MAX compare at 1 survives, because every atom takes exactly 23
  cycles.
- The late update of COMMITTED relies on the intake rule that an atom is
  taken no earlier than its fifth cycle on the port. The assertion of this
  rule is bound into the RTL intake from the testbench and runs in
  `make intake-check`, outside the sign-off bench, which may not reach inside
  the design, and outside CI.
- The spline unit's stages have little margin left. At global placement of
  run P5 its worst endpoints are the beat register (-24.9 ps), the x Booth
  digits loaded from the polynomial stage (-14.0 ps) and the cube register
  (-1.5 ps). Duplicating the z digits cured the first and broke the digit
  load path (run P6, record P4). The clock tree and routing will take more of
  the period, and the remaining latency budget is one cycle.
- Synthesis puts a kit reset gate (NOR2x1 or OR2x2, LVT) at the D pin of
  every one of the 1,036 reset flops, so that ABC cannot fold the reset into
  the hold feedback and leave the register unknown in a four-state
  simulation (run C2). Its setup cost after repair has not been measured.
  The synchronized core reset drives a gate pin at most reset registers, and
  at global placement of run C2 repair_design built a serial chain of about
  30 repeaters on it, which was the worst setup path there (-1,578.5 ps).
  The flow now builds column trees on such nets, but no run has measured
  them yet. The gate also lands on flops whose reset from generic synthesis
  is a functional term rather than a reset port.
- Resets that generic synthesis leaves inside the D and E logic of a flop are
  found by tying each reset port (an input named `reset*`) high in a copy of
  the unit and propagating constants. A reset port of another name is not
  probed. A reset that needs more than constant propagation to show, or
  that acts only while the enable is on, is not found, and ABC can still
  fold it. Only the four-state check guards against this. The flops that the
  probe retypes keep the type suffix of their old name (`$_DFFE_PP_`).
- The four-state check simulates the flops, latches and clock gates with its
  own models, because the kit's models change their outputs in the active
  region and can race behind a clock tree in a zero-delay run. On the P3
  netlist, which has no clock tree yet, the kit's models gave the same result
  (run C1). LVT and SLVT cells are simulated by the RVT models. Only the
  func mode is run, and `scan_out`, `cfg_rdata` and the packet data are not
  judged.
- The register-file check finds timing exceptions on the register file by
  the names in the SDC (slice, split, handoff, queue, SRAM). An exception
  written with other patterns would pass it.
- The final utilization bound of 66% is the project's own allowance for
  repair and the clock tree. The specification fixes only the starting 53%.
- Every floorplan check item was seen to fail on a faulty database
  (tests/floorplan). Its SRAM grid item can fail only on a grid coarser than
  this kit's 1 nm, some rows carry taps every 25 um so that one lost tap
  there passes the 50 um rule, the channel item compares with CHANNEL_MIN
  and not with the channel widths, and the routing layer item reads the flow
  settings, not the database.
- The floorplan check follows chain links through buffers and delay cells
  only, so a link through an inverter pair would fail it.
- The scan enable tree missed its budget by 107 ps at the home slice in run
  P3, and has not been measured since the chains were stitched.
- The scan simulation runs zero-delay cell models with 10 ps of clock to
  output on flops, so it shows the chains' connections but not hold in shift.
  Flops behind clock gates share chains with free-running ones, and their skew
  after the clock tree is left to hold repair with the scan enable free and to
  the shift mode's timing.
- Both scan ports of every chain are on the west edge. Chains 1 to 14 now
  start and end on flops at the west end and cross the strip by 28 links of
  up to about 540 um (S3), which are timed flop to flop; in T5, before the
  change, `scan_in[14]` missed its budget by 89.8 ps.
- The clock tree is the stock builder's with balancing after it. In T2d it
  gave a mean insertion of 559.7 ps and a skew of 64.7 ps at SS after
  balancing, in T5 580.1 and 131.7 ps, for a cause not found, and in T8
  588.5 and 60.4 ps. The builder pads ungated branches with about 130 ps of delay
  buffers to meet the branches behind clock gates, and its root stands
  97 um from the clock pin, not at the middle of the strip; a trunk repeater
  alone added 14 ps (run T2h). The trunk and spine of section 11.5 are not
  yet built as structures of their own.
- The hand-off views and their read-back (`make -C flow handoff`) have run
  only on a copy of T1's final database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the SRAM model |
| `model/` | bit-exact and cycle reference model in Python |
| `tests/` | unit benches (`tests/unit`), scan shift simulation (`tests/scan`), intake assertion (`tests/intake`), faulty floorplans (`tests/floorplan`), verdict cases of `make signoff` (`tests/verdicts`), worked vectors and faulty scan databases (`tests/cases`) |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | OpenROAD and Yosys stages under make, OpenDB scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `checks/` | own checks of the targets that `signoff` does not measure |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off: only its SIGNOFF PASS counts as signed off. It also
needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used in
place.

## Commands

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/cmu.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement and the floorplan check
(`flow/scripts/check_floorplan.py`), followed on the flow's side by
`signoff run signoff/cmu.toml --early build/cmu/4_gpl.odb`. On a clean
checkout of commit c9303c0 (later commits change documents and pending
reasons only), with an empty HOME and three cores, it passed in 1,798 s
beside a detailed route on seven others (run F6). The mutant survivors and the reason for each are
given in `tb/notes.rst`. CI places with the flow's settings, which leave
timing-driven and routability-driven global placement off.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make unit` | unit benches of the spline, lanes, slices, sequencer, queues, drain and register port |
| `make intake-check` | the bench's 12 runs with the intake assertion bound into the RTL (Verilator, outside sign-off) |
| `make model` | exhaustive weight check and the model's throughput run |
| `make place` | flow through detailed placement, floorplan check and placed timing report |
| `make own-checks ODB=... BENCH=...` | the project's own checks on one database and the logs of one bench run, with a summary in `build/checks/summary.txt` |
| `make scan` | scan shift simulation of a stitched database (`SCAN_DB`, by default `build/cmu/5_dpl.odb`) |
| `make -C flow tree cts grt route final` | the stages after placement: clock tree, scan chains ordered along the tree, setup repair on the tree and hold repair, global route, detailed route and fill, then the final database with its netlist, SDC, LEF, extraction, GDS and Liberty at SS and FF |
| `make -C flow eco` | the ECO stage on the routed database (extraction in a session of its own, repair of slew, hold and setup, incremental routing), not yet part of the chain (`FINAL_INPUT`) |
| `make -C flow density` | use of each layer over the SRAM bank and a density map of each channel from the global route |
| `make -C flow cuts` | nets across each cut of the bank (SRAM and channel middles) by layer and by bus, from the global route |
| `make -C flow ir-estimate IR_DB=6_cts` | own static IR drop estimate of a placed database on sign-off's basis, with the vectorless and the workload's load shape (`IR_GRID=1` rebuilds the grid first), for comparing grids (not sign-off) |
| `make -C flow clocks timing-final` | clock report (insertion delay, skew, port registers against the mean at SS and FF) and timing per unit and register-file port group of the final database |
| `make handoff` | the final database and the hand-off views in `build/cmu/handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, standalone SDC of each mode at SS and FF, register-file report), each read back |
| `make signoff` | every stage to GDS, the whole sign-off run in both modes, the scan shift simulation and the own checks; fails unless the verdict is PASS, or OPEN with every failure pending, and the scan simulation and every own check pass |
| `make -C flow image` | the layout picture of the placed block |

`make own-checks` runs the project's own checks of the targets that `signoff`
does not measure. It reads the database named by `ODB` (by default
`build/cmu/final.odb`, with `2_floorplan.odb` and
`reports/timing_register_file.txt` beside it) and the bench logs under
`BENCH`, by default those of the whole sign-off run in `build/signoff/cmu`.
The bench alone is run by `signoff run signoff/cmu.toml --only bench --out
build/bench`. Every check runs, and the target fails if any of them fails. The rules are given in the
Gaylord-CMU specification, section 14.1. Run C1 on the placed database of P3
gave:

    FAIL  four_state      iverilog rejects the design: 29 errors
    PASS  four_state_rtl  6 of 6 atoms accepted, 96 packets, 0 unknown samples, 0 errors
    PASS  utilization     floorplan 53.00% (target 53 +-0.5, met), final 56.08% of the core, 26502 um2 (bound 66, met)
    PASS  slvt_share      SLVT 7.7% (6630 of 85754 cells, limit 32%), LVT 24137, RVT 54987
    PASS  latency         worst 22 cycles in test=workload,seed=1 (end of run), 17 readings in 12 runs, limit 24
    FAIL  register_file   4 faults, 4 of 6 groups below zero, worst -222.6 ps (broadcast to handoff), slices 3347.2 um2
    PASS  floorplan       PASSED: 0 of the checks failed

`build/` is where every stage writes. It can be a link to a cache folder.
