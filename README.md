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
`runs/runs.rst`), drawn from its final DEF without wires: the west end holds
the register port, intake, spline unit, lanes, sequencer and split, and the
SRAM pairs stand flush with the north edge with the register-file slices and
queue logic in their channels. The placed block of run R1 is in
`runs/cmu_placed.png`.

## Status

The design is **not signed off**. The RTL is frozen at commit 22b0b2f, and
its outline at the starting utilization of 53% is a die of 560.304 x 91.800
um (51,435.9 um2) around a core of 558.144 x 89.640 um (aspect 6.23). Run T1
took the frozen RTL from synthesis through the clock tree, setup and hold
repair, global and detailed routing and fill to the final database, GDS and
the hand-off views, and `make signoff` then ran the whole sign-off in both
modes on it. The verdict was SIGNOFF FAIL. Fifteen checks failed only because the pending rows written before the run had nothing left under them, their own items having passed (among them equiv, gatesim, crossings, structure, placement, grid, macros, power, sdc and constrained). Eight checks stand open on pending rows with their figures: slack, clocks, electrical, routing, drc, lvs, ir and rtl. Those rows have been rewritten from this run, and the run has not been repeated with them. The routed block misses setup by 358.9 ps and hold by 130.0 ps, with no repair on routed parasitics yet, and its static IR drop is 10.0% against 2%. Detailed routing left 928 violations after its four passes. Every open item stands
in `signoff/pending` with its figure.

The table below compares each target with the latest measured figure, which
names the run and commit that gave it (see `runs/runs.rst`). The note gives
an earlier figure where it shows more of the design's state.

| Target | Limit | Measured | Run | State | Note |
|---|---|---|---|---|---|
| Throughput on a uniform box, no back-pressure | at least 95% (the bench fails below it) | 97.01% (signoff bench, `test=workload`) | T1, 22b0b2f | met | The reference model gives 97.10% on 2,000 atoms, seed 1, on the RTL of Q2. |
| Acceptance to last register-file write | at most 24 cycles | 23 (LATENCY_MAX read by every bench run, own check `latency`) | T1, 22b0b2f | met | 22 before the lane operand register (C1) |
| Control outputs known after both resets (four-state) | never unknown | 6 of 6 atoms accepted, 96 packets, 0 unknown samples (own check `four_state` on the final netlist) | T1, 22b0b2f | met | R1 (af36a31) passed on its globally routed netlist |
| clk_core setup at SS, placed, ideal clocks | 943 ps, WNS no worse than -47 ps at placement | WNS -138.9 ps, TNS -0.44 ns, 5 endpoints, all on the broadcast copy of destination 7 | T1, 22b0b2f | open | +1.7 ps in Q2 (3775d52) on the RTL before the handoff gate change. The broadcast paths to the far copies run about 300 um along the strip. |
| Register-file slices, worst setup slack per port group | reported, no violation | broadcast to slots -132.8, to tails -24.6, to handoff -358.9, slots to handoff +378.0, tails to handoff -238.8, handoff to write stage -149.1, write stage to SRAM +258.5 ps (final database, flow extraction) | T1, 22b0b2f | open | All seven met at placement in Q2, worst +6.0 ps |
| Register-file cell area | reported | 3,544.8 um2 | T1, 22b0b2f | reported | 3,339.3 um2 in Q2 |
| Starting utilization | 53% | 53.00% at the floorplan | T1, 22b0b2f | met | 59.31% of the core in the final database (own check `utilization`), against the flow's bound of 66% |
| Outline | strip of about 5:1, height set by the neighbouring blocks | core 558.144 x 89.640 um, aspect 6.23, die 51,435.9 um2 | T1, 22b0b2f | open | 6.19 in Q2. The height is fixed, so the length follows the synthesized area, which is over its estimate. |
| SLVT share | at most 32% of cells | 8.5% of 111,423 cells (own check `slvt_share`) | T1, 22b0b2f | met | |
| Standard cells | about 50,000 (estimate) | 86,020 after synthesis, 111,423 logic cells (fill, decap, taps and SRAMs left out) placed in the final database | T1, 22b0b2f | reported | See below. |
| Scan chains | full scan, 16 chains, no chain across clocks | 16 chains of 10,617 flops, clk_core chains of 702 to 703 flops, clk_cfg chain of 77, none ending on a synchronizer (floorplan check) | T1, 22b0b2f | met | |
| Scan shift through every chain | each chain shifts at its length | 16 of 16 chains, 2,133 shift cycles (`make scan` on the final netlist) | T1, 22b0b2f | met for T1 | Zero-delay cell models: this proves the connections, not hold in shift. |
| Mutants caught by the bench | 85% of 30, 70% of 20 in control logic | 90.0% of 30, 70.0% of 20 | F1, 22b0b2f | met | The CI mutant check passed on e56b13a. |
| Line and branch coverage of the RTL | at least 90% each | 99.65% of lines, 99.35% of branches | F1, 22b0b2f | met | The unreachable lane saturation is left out with its proof. |
| clk_core tree, port registers | within 47 ps of the mean latency | port registers -45.4 to +86.5 ps from the mean at SS (packet ports late), -32.9 to +69.1 ps at FF; skew 197.3 ps, mean insertion 581.2 ps at SS (clock report) | T1, 22b0b2f | open | Skew 133.3 ps and mean insertion 594.4 ps at SS after balancing, before hold repair |
| Setup, routed | no violation in either mode at SS and FF | sign-off: func SS -358.9 ps (1,703 endpoints, TNS -103.5 ns), TT -118.2 ps, FF -17.0 ps; output setup at SS -64.6 ps | T1, 22b0b2f | open | |
| Hold, routed | no violation in either mode at SS and FF | sign-off: func SS -118.8 ps, TT -114.4 ps, FF -130.0 ps (2,238 endpoints), shift the same | T1, 22b0b2f | open | 15,728 hold buffers after the tree, worst -46.7 ps left then |
| Global route | no overflow, signal on M2 to M7 | overflow 991 (M6 891, M4 60, M2 35), 1,196,752 um | T1, 22b0b2f | open | 68 with 30 iterations in T1's first global route, which took 58 minutes |
| Detailed route | no violation | 35,374, 8,462, 7,413 and 928 violations after the four passes; 924 router violations and 101 shorts in the sign-off run | T1, 22b0b2f | open | Capped at four passes |
| Static IR drop per rail | at most 2%, each SRAM taken as 3 mW | 10.03% on VDD (70.2 mV), 8.48% on VSS (59.3 mV), sign-off ir | T1, 22b0b2f | open | |
| Antennas | no violation | none found (sign-off antenna) | T1, 22b0b2f | met, no rules | The kit's technology LEF holds no antenna rules |
| DRC, LVS | no class of error beyond a stock block's; clean | DRC: 13 deck rules broken in the deck's sample of 114 windows, 1 to 20 markers each. LVS: 101 shorts, no device extraction (the kit has no LVS deck) | T1, 22b0b2f | open | |
| Whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL | T1, 22b0b2f | open | |

The cell count is over the estimate because the spline unit maps to 22,275
cells with the folded squarers (record P4) against an estimate of 11,000. It
holds three squarers, three cubes, five multipliers and the exact rounding of
twelve weights, and the neighbour slices carry rank logic for all eight
lanes. No function was cut to meet the estimate.

## Known weaknesses

The following weaknesses were found by tests, probes or reasoning and are not
yet closed.

- The clock gates of the broadcast copies and of the slots take their
  enables from decoded hits, and each gate is clocked a subtree ahead of its
  registers. After the tree of T1 these enables missed setup by up to
  165.7 ps before repair (record T1).
- The SRAM bank leaves M6 as the only horizontal layer below M8 over the
  SRAMs, and the buses that enter the bank from the west overflow there. The
  global route of T1 ended with an overflow of 991 (M6 891) at x = 280 to
  360 um, and the router dropped the double-width rule of two trunk nets.
- The sign-off check of the final netlist against the RTL (rtl) fails on
  3,151 of 11,118 registers, all slot and handoff registers of the slices
  and two sequencer counters held in unpacked arrays, while the bench passes
  on the same netlist (run L1). A pairing of registers by name is suspected,
  and the cause has not been found.
- Hold repair after the tree left -46.7 ps at a scan input (RSZ-0064), and
  the repair of slew, hold and setup on routed parasitics (the ECO stage) has
  not run on a routed database yet.
- The grid stage generates V6 arrays with cuts 34 nm apart, against the 45 nm
  of rule V6.S.1-2-3. The final stage respaces them on the routed database,
  which leaves one V6 cut in each rail stack and two in each SRAM stack.
- The static IR drop of T1 is 10.03% on VDD and 8.48% on VSS against 2%,
  worst at the south-east corner. The rails reach the M9 straps only where
  they cross, through stacks that keep one V6 cut after the respacing. How
  much each of the two adds has not been measured.
- The broadcast clock gates drive their registers through long leaf nets, so
  824 of 10,617 clock pins exceed the 60 ps clock slew limit at TT (worst
  421.0 ps), and the packet port registers end up to 94.8 ps from the mean.
- During development a temporary probe bound into the top reported packet
  data that disagreed with its own per-queue model in `test=directed`, and an
  earlier build corrupted home packets in `test=credits`. The testbench's
  scoreboard passes every packet of the current build and the cause of the
  probe's report was not found.
- Many contribution words are equal across boxes, so the scoreboard can match
  a home packet to the wrong open box. It moves earlier home packets between
  boxes, up to three moves deep, and still fails a packet that fits no box.
- Not covered by the testbench: the drain's round-robin pick order, the exact
  cycle at which a lowered limit or a returned credit takes effect, CONTROL
  bit 0, and a flush whose window holds atoms that send to neighbours. Two of
  the mutants that survive in control logic change only the pick order
  (`tb/notes.rst`).
- The admission check against the reference model holds only for a box in
  which no queue fills. Mutant 20 of run V4, in the y excess bound, survives
  because no such box that shows it was found.
- The latency figure is the design's own LATENCY_MAX register as the bench
  reads it. The bench does not time the last register-file write itself, and
  a mutant in the LATENCY_MAX compare survives.
- The late update of COMMITTED, the excess bounds and the last-atom profile
  relies on the intake rule that an atom is taken no earlier than its fifth
  cycle on the port, so that the held profile still describes it one cycle
  after acceptance. No assertion in the RTL states this dependency, and a
  change of the intake's ready timing would break it silently. The sequencer
  unit testbench would see it only as an acceptance-cycle mismatch.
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
- The floorplan check was seen to fail on a moved pin and a turned SRAM
  (run C1) and on three scan chain faults (run S1). Its channel, layer and
  tap items, and its macro items other than orientation, have not been tried
  on bad inputs.
- The floorplan check follows chain links through buffers and delay cells
  only, so a link through an inverter pair would fail it.
- The scan enable tree missed its budget by 107 ps at the home slice in run
  P3, and has not been measured since the chains were stitched.
- The scan simulation runs zero-delay cell models with 10 ps of clock to
  output on flops, so it shows the chains' connections but not hold in shift.
  Flops behind clock gates share chains with free-running ones, and their skew
  after the clock tree is left to hold repair with the scan enable free and to
  the shift mode's timing.
- Both scan ports of every chain are on the west edge, so the eastern chains
  need about 450 um of wire to each port. After detailed placement in run S2
  the worst scan input path has 2.6 ps of slack in func, before any clock
  tree.
- The clock tree of T1 leaves a skew of 133.3 ps at SS after balancing
  (mean insertion 594.4 ps), against the 67.8 ps that K2 reached on the
  placement of P3. The register leaves over the SRAM bank are fed by long
  nets from one branch.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the SRAM model |
| `model/` | bit-exact and cycle reference model in Python |
| `tests/` | unit benches (`tests/unit`), scan shift simulation (`tests/scan`), worked vectors and faulty scan databases (`tests/cases`) |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | OpenROAD and Yosys stages under make, OpenDB scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `checks/` | own checks of the targets that `signoff` does not measure |
| `doc/` | specification, interface and design review |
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

It runs `signoff run signoff/cmu.toml --only lock,design,bench,mutants`
beside the flow through global placement and the floorplan check
(`flow/scripts/check_floorplan.py`), then
`signoff run signoff/cmu.toml --early build/cmu/4_gpl.odb`. On a clean
checkout of commit e56b13a it passed in 1,389 s on three cores beside a
detailed-route run, mutants included. The survivors and the reason for each are given in `tb/notes.rst`.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make unit` | unit benches of the spline, lanes, slices, sequencer, queues, drain and register port |
| `make model` | exhaustive weight check and the model's throughput run |
| `make place` | flow through detailed placement, floorplan check and placed timing report |
| `make own-checks ODB=... BENCH=...` | the project's own checks on one database and the logs of one bench run, with a summary in `build/checks/summary.txt` |
| `make scan` | scan shift simulation of a stitched database (`SCAN_DB`, by default `build/cmu/5_dpl.odb`) |
| `make -C flow tree cts grt route final` | the stages after placement: clock tree, setup repair on the tree and hold repair, global route, detailed route and fill, then the final database with its netlist, SDC, LEF, extraction, GDS and Liberty at SS and FF |
| `make -C flow eco` | the ECO stage on the routed database (extraction in a session of its own, repair of slew, hold and setup, incremental routing), not yet part of the chain (`FINAL_INPUT`) |
| `make -C flow density` | use of each layer over the SRAM bank and a density map of each channel from the global route |
| `make -C flow clocks timing-final` | clock report (insertion delay, skew, port registers against the mean at SS and FF) and timing per unit and register-file port group of the final database |
| `make handoff` | the hand-off views in `build/handoff` |
| `make signoff` | every stage to GDS, the whole sign-off run in both modes, the scan shift simulation and the own checks |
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
