# Gaylord-CMU

Gaylord-CMU is the atom-to-mesh charge-mapping unit of a molecular dynamics
node ASIC. It takes one atom every eight cycles, spreads its charge over the
4x4x4 mesh points around it with cubic B-spline weights, splits the 64
contributions between the home node and its seven plus-side neighbours, packs
them into 128-bit packets in a flip-flop register file, queues them in ten
`fakeram_256x128` SRAMs and drains them over two packet ports to the router.
It is hardened on ASAP7 as one flat macro, level and top `cmu`, at 943 ps
(1.06 GHz) at the SS corner (0.63 V, 100 C).

![Routed cmu, run T25: filler and decap cells in grey, logic by unit, the ten queue SRAMs in orange](runs/cmu_routed.png)

The picture shows the routed and filled block of run T25, the build
signed off before T27 (see Gaylord-CMU runs), drawn from its final DEF without wires. The placed
block of run T8, with each unit in its region and the channels of 28 to 42
um, is below: register port (magenta), spline unit (brown), lanes and
sequencer (blue), the split's broadcast copies (teal) beside the slices
(green) in the channels, each queue (purple) beside its SRAM (orange), and
the drain (yellow) at the east end.

![Placed cmu, run T8, cells coloured by unit](runs/cmu_placed.png)

## Status

The design at this commit is signed off by run T27 (record T27 in
Gaylord-CMU runs): every stage built from one clean checkout at seven
threads, the flow's default, and `make signoff` on its final database ended

    SIGNOFF PASS cmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ok    signoff     PASS     build/signoff/cmu/report.json
    ok    scan        PASS     SCAN PASS 16 chains, 2145 shift cycles, exit status 0
    ok    own checks  PASS     7 checks, failed: none, exit status 0
    make signoff accepted with SIGNOFF PASS

T27's closing repair (Gaylord-CMU specification, section 11.6) put a BUFx2
ahead of the drain's leaf whose port registers stood 48.7 ps ahead of the
mean at SS, and took SLVT behind a BUFx2 for the split's broadcast gate of
destination 0, group 1, trading its registers' setup and hold for its
enable, then sized 34 cells and added 70 hold buffers. The same flow
without these two changes had ended SIGNOFF FAIL on G11's route, whose
figures T27's route repeated (runs T26 and T26b: setup -17.9 and -12.1 ps at that gate's enable, port
registers 48.4 ps from the mean at SS). The layout signed off before, run
T25, was built with the flow of 1eb72f5, which a clean checkout no longer
rebuilds; rows of the table below that name T25 give its figures and were
not measured again on T27.

- Setup: func SS +1.0 ps (queue 0's read select to `u_drain.pkt0_data[38]`),
  TT +161.0 ps, FF +238.8 ps; shift SS +713.9 ps.
- Hold: func SS +4.8 ps, TT +5.4 ps, FF +2.0 ps (a scan input of slice 6's
  `half_slot[182]`); shift the same at each corner.
- Clocks: port registers within 39.0 ps of the mean at SS, 28.7 ps at TT,
  25.6 ps at FF (bound 47.15 ps, 0 of 418 over); clock slew at most
  57.3 ps at TT.
- Each of the 29 checks, DRC, LVS, IR drop, electrical and power among
  them, passed in the same run; their figures are in T27's report and were
  not copied here.

Release 1.0 is the annotated tag `v1.0` on commit d457450 (run T20c, not
signed off).

Not met, with its best figure:

- Cell count and outline: 85,642 cells after synthesis against the estimate
  of about 50,000, so the outline is 6.23:1 against about 5:1 (rows
  `cell_count` and `outline` in `signoff/pending`, the project's own, which
  sign-off does not judge).
- The scripted trunk and spine of the specification, section 11.5, are not
  built; the tree is the stock builder's with the balancing steps and the
  ECO's clock stages after it (row `clock_trunk`).
- Global route overflow of 30 on the first route and 35 on the fresh route
  (run T24, kept by the signed-off T25); best first route 15 (T16), best
  fresh route 16 (T24b); the detailed route is clean (row `grt_overflow`).
- The flow repeats on one input at one thread count since 86d3040: two
  clean checkouts wrote the same bytes in every database from synthesis
  through the detailed route at seven threads (runs G9 to G12, record G),
  and run T23r repeated the ECO chain byte for byte from a given route. A
  different thread count gives a different layout. The ECO chain's first
  three stages wrote the same bytes in two checkouts too (run T26). T27
  took a clean checkout from synthesis to sign-off at seven threads; its
  route and its stages through the clock fix gave T26's figures (overflow,
  route violations, the clock fix's input slack), which were not compared
  byte for byte.

The hand-off views of T25's final database were built by `make handoff`
and read back, every line passing (Gaylord-CMU integration, section 1). The views have not been built from T27's database.

The table below compares each target with the latest measured figure, which
names the run and commit that gave it (see Gaylord-CMU runs, the run table).

| Target | Limit | Measured | Run | State | Note |
|---|---|---|---|---|---|
| Throughput on a uniform box, no back-pressure | at least 95% (the bench fails below it) | 97.01% (sign-off bench, `test=workload`) | T25, 1eb72f5 | met | The reference model gives 97.10% on 2,000 atoms, seed 1. |
| Acceptance to last register-file write | at most 24 cycles | 23, read exactly by every bench run (LATENCY_MAX); own check `latency`: 23 in 19 readings of 12 runs | T25, 1eb72f5 | met | |
| Control outputs known after both resets (four-state) | never unknown | 6 of 6 atoms accepted, 96 packets, 0 unknown samples (own check `four_state`, on the final netlist and on the RTL) | T25, 1eb72f5 | met | Func mode only |
| clk_core setup at SS, placed, ideal clocks | 943 ps, WNS no worse than -47 ps at placement | WNS -25.1 ps, TNS -0.9 ns at detailed placement | T16, 4a7a7ee | met | T11 -42.6 ps; T1 -138.9 ps with the units out of their regions |
| Register-file slices, worst setup slack per port group | reported, no violation | broadcast to slots +23.8, to tails +39.5, to handoff +5.9, slots to handoff +489.8, tails to handoff +11.6, handoff to write stage +102.5, write stage to SRAM +218.0 ps (routed, flow's extraction at SS, own check `register_file`) | T25, 1eb72f5 | met | T23 worst +2.9 ps; T21a +2.7 ps; T20c +2.0 ps; T17: two groups below zero, worst -13.2 ps; T14r -40.7 ps; T10b -192.9 ps; T1 -358.9 ps |
| Register-file cell area | reported | 3,550.2 um2 (routed), 3,348 flip-flops, no latch, no memory | T25, 1eb72f5 | reported | 3,549.5 um2 in T23, 3,550.1 um2 in T17, 3,544.8 um2 in T1 |
| Starting utilization | 53% | 53.02% at the floorplan (own check `utilization`); 58.43% at the end | T25, 1eb72f5 | met | outline frozen with T1 |
| Outline | strip of about 5:1, height set by the neighbouring blocks | core 558.144 x 89.640 um, aspect 6.23, die 51,435.9 um2 | T1 to T20 | open | The height is fixed, so the length follows the synthesized area, which is over its estimate. |
| SLVT share | at most 32% of cells | 15.9% of the placed cells (16,211 of 101,914; own check `slvt_share`) | T25, 1eb72f5 | met | T23 14.9%; the ECO's threshold swaps raised it from 7.2% (T2d) |
| Standard cells | about 50,000 (estimate) | 85,642 after synthesis (sign-off's size figure); 101,914 placed with buffers, ties and the clock tree | T25, 1eb72f5 | reported | T23 102,089 placed; T6 85,652. Per unit, with causes, in the specification, section 3 |
| Scan chains | full scan, 16 chains, no chain across clocks | 16 chains of 10,668 flops (14 of 706 and one of 707 on clk_core, 77 on clk_cfg) | T25, 1eb72f5 | met | ordered along the built tree in the scan stage |
| Scan shift through every chain | each chain shifts at its length | 16 of 16 chains, 2,145 shift cycles (`make scan` on the final database) | T25, 1eb72f5 | met | Zero-delay cell models: this proves the connections; hold in shift is met in sign-off. |
| Mutants caught by the bench | 85% of 30, 70% of 20 in control logic | 93.3% of 30, 90.0% of 20 | T25, 1eb72f5 | met | survivors and their reasons in `tb/notes.rst` |
| Line and branch coverage of the RTL | at least 90% each | 100% of 908 lines, 100% of 312 branches | T25, 1eb72f5 | met | The unreachable lane saturation is left out with its proof. |
| clk_core tree, port registers | within 47 ps of the mean latency | sign-off: up to 39.0 ps at SS (the drain's `pkt1_data[120]`), 28.7 ps at TT, 25.6 ps at FF (none of 418 beyond 47.15 ps); clock slew at TT at most 57.3 ps (limit 60) | T27, 94800f6 | met | The closing repair's BUFx2 ahead of the drain's leaf 78 (48.7 ps early by its count) gave this; T26: 48.4 ps at SS, 14 of 418 over, after the clock fix had refused its delay for hold. T25: 39.8, 42.3, 44.3 ps; T23: 39.8, 42.4, 44.5 ps; T21a: 47.7 ps (4 over); T20c: 44.3 ps; T1: 94.8 ps, 824 pins |
| Setup, routed | no violation in either mode at SS and FF | sign-off func SS +1.0 ps (queue 0's read select to `u_drain.pkt0_data[38]`), TT +161.0 ps, FF +238.8 ps; shift SS +713.9 ps | T27, 94800f6 | met | T26 -17.9 ps and T26b -12.1 ps at the broadcast gate of destination 0 group 1, closed by the closing repair's trade; T25 +2.8 ps; T24 -26.1 ps; T23 (earlier constraints) +0.36 ps; T21 -11.5 ps; T20c -34.3 ps; T17 -51.8 ps; T1 -358.9 ps |
| Hold, routed | no violation in either mode at SS and FF | sign-off func SS +4.8 ps, TT +5.4 ps, FF +2.0 ps (`g_slice[6]`'s `handoff_data[82]` to the scan input of `half_slot[182]`); shift the same | T27, 94800f6 | met | T25 +4.3, +7.5, +3.2 ps; T24 func FF -10.7 ps, shift FF -19.6 ps from `crd0_valid` (record T25); T23 +3.6 and +3.0 ps; T20c shift FF -6.1 ps; T1 -130.0 ps after 15,728 hold buffers |
| Global route | no overflow, signal on M2 to M7 | 30 on the first route (M6 20, M2 6, M4 4), 35 on the fresh route of the repaired placement (M6 20, M2 9, M4 6); the signed-off T25 keeps this route | T24, 4e6471a | open | detailed route clean all the same; best T16 15 and 19; T24b 17 and 16, T20 27 and 17, T10b 87, T1 991 |
| Detailed route | no violation | 0 in the route and in each ECO stage, the closing repair's included; sign-off routing passes (0 of 102,650 signal nets open, 0 shorts) | T25, 1eb72f5 | met | T20 0 after six passes (38,113, 10,039, 9,288, 438, 15, 0); T16 0 after eight; T10b 1,894 after four capped passes; T1 928 |
| Static IR drop per rail | at most 2%, each SRAM taken as 3 mW | 1.53% on VDD, 1.24% on VSS (sign-off, static, 55 M9 pin shapes a rail) | T25, 1eb72f5 | met | Sign-off adds the locked limit's 3 mW to each SRAM's own 3.0 mW, so it takes 6 mW a SRAM where the specification says 3 mW; the grid meets the limit on that harder basis. T23 1.39% and 1.15%; T20c 1.38% and 1.21%; T1 10.03% and 8.48% |
| Electrical | slew at most 320 ps, capacitance within Liberty | no pin over 320 ps (worst 307.3 ps at SS, `g_queue[7].u_queue._636_/B`) and capacitance met in every mode and corner | T25, 1eb72f5 | met | T23 317.8 ps; T21a 318.2 ps; T20c 1 pin (391.3 ps, queue 9's feed); T17 3 pins; T1 196 |
| Antennas | no violation | none in the flow's check after the route (`reports/antenna.rpt`); sign-off: not applicable, the kit has no antenna rules | T20 | met, no rules | |
| DRC, LVS | no class of error beyond a stock block's; clean | DRC: no judged marker in the 114-window sample (48,647 markers in 19 rules that stock blocks break too); LVS: 0 shorts, 0 of 102,652 nets open | T25, 1eb72f5 | met | T23 48,691 markers in 18 rules; T10b: 6 rules, 189 shorts; T1: 13 rules, 101 shorts |
| RTL against the netlist (sign-off rtl) | every register's next state equal | 11,243 of 11,246 next states, every clock, reset and output proved; 3 compare points rest on random cycles, no difference in 64 runs | T25, 1eb72f5 | met | 3,151 of 11,118 differed in T1 |
| Power, `test=workload` at TT | reported | 95.97 mW, of which 60.05 mW the SRAMs as sign-off takes them (estimate) | T25, 1eb72f5 | reported | T23 95.78 mW; T21a 95.79 mW; T20c 95.68 mW |
| Whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF PASS (29 passed), `make signoff` of a layout built from a clean checkout, with the scan shift simulation (16 chains, 2,145 cycles) and all 7 own checks passing | T27, 94800f6 | met | T26, T26b: SIGNOFF FAIL (failed: slack, clocks); T25 (flow of 1eb72f5): SIGNOFF PASS (29 passed); T24: SIGNOFF FAIL (failed: slack, record); T23: SIGNOFF PASS; T21a, T20c: SIGNOFF OPEN |

`runs/signoff.csv` was recorded from T25's final database by `signoff run
signoff/cmu.toml --record` (verdict PASS, 28 passed; record not applicable
while writing). `signoff run signoff/cmu.toml --release` on the same
database ended SIGNOFF PASS (29 passed). On T23's final database
`--release` had ended SIGNOFF PASS (29 passed) too, and on release 1.0 (run
T20c) SIGNOFF FAIL (failed: slack, clocks, electrical). Report excerpts of
run T25 are in `runs/t25_reports.txt`, those of runs T24 and T24b in
`runs/t24_reports.txt`, of run T23 and its tries in `runs/t23_reports.txt`,
and of runs T21 to T21b in `runs/t21_reports.txt`.

## Known weaknesses

The following weaknesses were found by tests, probes or reasoning and are not
yet closed.

- The closing repair times its sized cells and hold buffers on the
  extraction of its input, so the nets that it changes are timed with their
  earlier wires until the final stage extracts them again: in run T26b it
  read -3.5 ps and the final stage -12.1 ps (record T26), in T27 +5.1 ps
  and +1.0 ps (record T27). An ECO stage's
  route also writes its database with the violations that it could not
  clear (375 in T26's `9_eco3`, cleared by the next stage's route); only
  sign-off's routing and DRC checks judge the end.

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
  same names (run L2), and the check passes on the routed database of
  T23 (7 of 7 items; 3 of 35,318 compare points rest on random cycles).
- The ECO repairs setup by sizing and threshold swaps only, so that the
  routed nets keep their shape; by itself it took T20's route from -274.6
  ps to -34.3 ps in three rounds (T20c), and the rest lay in wire-dominated
  paths across the strip. Since T21 a late clock stage delays the capture
  clocks of the setup misses where the registers behind the delay have the
  time (useful skew), a fourth round repairs every failing endpoint, and
  since T25 a closing repair mends the last misses (record T25): T27 meets
  setup at SS by 1.0 ps, which leaves little margin for a later change of
  the routed database. The late clock stage counts each BUFx4 as 30 ps at
  SS and 20 ps at FF instead of timing it, and cannot delay a clock gate
  whose registers have short hold paths in (the broadcast gate
  `g_dest[0].g_group[1]`, 7.9 ps into `bc_index[40]`); in T27 the closing
  repair delayed that gate, trading its registers' hold for the hold
  repair to take back. A net that changes in an ECO session has no
  extracted parasitics there, so every change of the clock nets is planned
  before the first change and repaired in a round of its own. A split of an
  upper tree net (T20a) put the drain's port registers about 70 ps late;
  the clock stage now splits only the SRAM feeds and leaves.
- Each ECO round's route leaves hold misses of its own: T20b's second
  round ended its session with hold met at its 5 ps margin, and sign-off
  found -8.5 ps at FF at 3 scan links on nets that the round routed again.
  The rounds now repair hold with each port at the lighter of its two
  modes' loads, so the shift mode's port paths are seen too (T21a: shift FF
  +3.0 ps at `crd1_dest[1]`, T20c -6.1 ps).
- The port registers are held to the mean arrival of all registers, and
  both the ECO's leaf sizing (T17: 65.7 ps early behind an upsized leaf) and
  the late clock stage's delays (T21a: the mean 6.3 ps later, 4 of 418 port
  registers up to 0.5 ps beyond the 47.15 ps bound at SS) move them against
  it. The clock fix of T23 delays the early ones' leaf by 23.4 ps at SS
  instead, but keeps 3 ps of hold at the leaf's registers, so in T26 and
  T27 it refused the drain's leaf 78 (a register from 8.6 to -16.4 ps of
  hold); the closing repair delays such a leaf down to -25 ps of hold and
  repairs hold after it (T27: 48.7 to 25.0 ps by its count, 39.0 ps at SS in
  sign-off). The clock trim stage of run T21b was not taken (record T21).
- The ECO's incremental global route gives a leaf that it routes again the
  signal layers, so the clock stage's clones and any rerouted leaf go on M2
  (120 um of M2 under the clone that left queue 6's `level[3]` at 97.7 ps at
  TT in T21a; leaf 17 from 77 um of M4 to 71 um of M2 in T23's first try).
  Raising the signal layers for the clock fix's route stopped the detailed
  router (DRT-0255), so the clock fix routes no leaf with far registers
  again, and the clock stage's route is as it was (record T23).
- Sign-off passes T27 with little to spare: setup +1.0 ps at SS, hold
  +2.0 ps at FF (both modes), clock slew 57.3 ps at TT against 60 ps. A
  further change of the routed database, or the same flow at another
  thread count, can lose any of them.
- The repair rounds, the ECO's clock stages, the clock fix and the stages
  before the route read the constraints before their parasitics, so their
  port budgets count from a reference register that the constraints pick
  on clock latencies without wires; sign-off, the closing repair and the
  final stage's reports pick it on the extracted wires. On T24's clock fix
  the register so picked was 15.5 ps later at FF, and the rounds saw hold
  from `crd0_valid` met with 5.0 ps where sign-off found -19.6 ps (record
  T25). Only the closing repair judges port paths as sign-off does; the
  earlier stages were left as they were, since changing them changes every
  stage from the tree on, and that has not been run.
- The RTL instantiates each clock gate as an RVT ICGx1. In T27 six of them
  are SLVT (the broadcast gates of destination 0, 1 and 4, group 1, and of
  destination 6, group 0, and slots 1 and 2 of slice 6; the repair rounds
  had changed destination 6's and the closing repair the rest), four
  behind a delay of their own ahead of the clock pin, so the layout no
  longer has the RTL's cell there; equiv and rtl prove the gates as
  enables. The closing repair's trade left the registers of destination
  0, group 1, with +2.2 ps of setup and -3.8 ps of hold in its session
  before its setup and hold repair. In T25's session its timing report right after these changes
  read -1,207.6 ps of setup (TNS -78.0 ns), where the setup repair's own
  timing started from +0.05 ps. Probes on the same input (runs J1 to J6,
  record G) found the timer's worst slack and TNS, which it keeps
  incrementally, stale after the gate trials, which make and destroy cells
  and nets through the database: each path group's worst path read
  +0.05 ps at worst in the same session, and every trial's figures were
  those of a session with a full report after each trial. The stage's
  reports now add each group's worst path; the stale totals are the
  tool's.
- The static IR drop meets the 2% limit at sign-off on T23 (1.39% on VDD,
  1.15% on VSS), with each rail fed at its 55 M9 pin shapes as ideal
  supplies. The chip's own grid adds its drop to this, and the block has
  not been judged with bumps or a share of the limit.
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
  selection's second copy of its targets are built (R5, R6, H1) and routed
  in T23, whose setup is met at SS by 0.36 ps. In R5
  the case W3 (a reset of both
  domains of one cycle during a limit write) is reachable only in the unit
  bench, the output unit bench's timing changes pass on the old RTL too,
  and the drain's registered address and data load in every cycle without a
  clock gate.
- The channels between SRAMs were the routing limit up to T10b (T4 kept
  18,659 violations after five passes, T10b 1,894 after four). With the
  unit columns in x order, T14 routed clean after eight passes, but the
  global route of the channels still reads 82% on M2 and 63% on M4 (T13),
  and the fresh route ends with an overflow of 27.
- Timing on global-route parasitics is worse than at the flow's placement
  estimate, because nets in and across the channels detour to free tracks,
  which the placement estimate does not model. The repair on the first
  route's parasitics reaches -41.3 ps in its session (T14), but the next
  route of the repaired placement gives -131.2 ps after the incremental
  route and -165.4 ps on the fresh one, and the routed database -198.4 ps,
  worst in the read chain into the drain (T10b: -33.9, -301.3, -301.0 and
  -439.3 ps). The repair and the route do not yet agree. A second repair
  on the fresh route stopped with GRT-0232 inside repair_design (X4), as
  did the repair on the first route of T20's first try; the router's
  incremental updates took no options then, and now take the stage's own
  (808aee2). The second repair has not been tried again since.
- Thinning the repeater chains at every repair_design (T11) gained 136 ps
  at detailed placement, but its first global route kept -121.3 ns of TNS,
  where T10, thinned once after hold repair, had -47.5 ns. The cause is not
  known. T11's global route stage ended with a segmentation fault in
  report_clock_skew after its database was written.
- In T8's route, AO221x1 cells (8.7% of the channel cells) carried 39% of
  the router's violations on cells, and 1,887 markers lay at the M2 to M9
  grid stacks (record T11 and T12). Neither was changed; with the unit
  columns in x order the router cleared them all in T14, in eight passes.
- The SRAM clocks are fed from higher in the tree through a feed buffer
  each, chosen with placement parasitics at SS. On T23's routed database
  they arrive at 350.0 to 450.4 ps at SS against a register mean of 671.8
  ps. The feeds of queues 5 to 9 run over about 195 to 295 um of wire; the
  late clock stage put a repeater on those of queues 7 and 9, whose sinks
  read over 250 ps of slew (queue 9's 391.8 ps at SS), and no pin is over
  the 320 ps limit since. The SRAM figures rest on the SRAM's typical-only
  view.
- Clock slew at TT was over 60 ps at 4 of 10,668 clock pins in T21a (worst
  97.7 ps at queue 6's `level[3]`; T20c 12 pins, T17 23, T14r 64, T1 824)
  and is within it in T23 (worst 59.1 ps) only through the clock fix. The
  clock stage's leaf split takes the sinks beyond half the farthest one,
  which can lie on both sides of the driver, and puts the clone at their
  middle, on wire that the incremental route lays on M2.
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
  yet built as structures of their own. The routed tree's upper nets detour
  in the channels, which made T10b's east half up to 170 ps late; the tree
  is now balanced once more on a global route's parasitics (T14), which
  raises the mean by about 64 ps.
- The hand-off views and their read-back ran on T25's final database. The
  reset bounds of the constraints gained the mean clock arrival in c0eba29,
  and `make handoff` stopped on them until d659718; the read-back compares
  port slacks, so a wrong constant in those bounds shows only at the reset
  ports. The timing models cover the func mode only.
- The bench runs clk_core at a longer period only in the flush section of
  test `directed` (40 ns), with no reset. No test of the project runs a
  reset at a longer period, so the two limits that the Gaylord-CMU
  interface, section 7, sets for it (both pins low together for 2 cycles of
  clk_core as well as 4 of clk_cfg; at a clk_core period longer than the
  rated one, `cfg_req` low from the fall of `rst_cfg_n` until 8 cycles of
  clk_core after it rises) rest on reasoning about the RTL's
  synchronizers and handshake, and on simulations outside the project's
  tests.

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
checkout of commit d457450, with an empty HOME and three cores, it passed
in 504 s (run F11): bench 16 of 16 at 97.01%, coverage, mutants, floorplan
check and early sign-off PASS. The mutant survivors and the reason for each are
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
| `make -C flow tree cts grt route final` | the stages after placement: clock tree, scan chains ordered along the tree, setup repair on the tree and hold repair, the clock balanced again on a global route's parasitics, global route with repair on its parasitics and a fresh route of the repaired placement, detailed route and fill, then the final database with its netlist, SDC, LEF, extraction, GDS and Liberty at SS and FF |
| `make -C flow eco` | the ECO stages on the routed database, each on an extraction of its input made in a session of its own, each routed again incrementally: two repair rounds (`9_eco`, `9_eco2`: clock leaves sized, slew, hold, and setup by sizing and threshold swaps), the late clock stage (`9_skew`: useful skew at the setup misses left), a third and a fourth round (`9_eco3`, `9_eco4`), the clock fix (`9_clkfix`: slow clock pins to a neighbouring leaf, a delay ahead of the early port registers' leaf) and the closing repair (`9_close`: clock gates' threshold and clock delay, setup by sizing, hold), which the final stage reads (`FINAL_INPUT`). `ECO_CLOCK_STAGE=1` adds the clock stage ahead of the rounds (`9_clock`: a repeater on each clock net with a sink over 250 ps of slew, slow leaves at BUFx24 split), which is off since run T20; `FINAL_INPUT=9_eco5` takes the clock trim and a fifth round instead of the clock fix |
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
