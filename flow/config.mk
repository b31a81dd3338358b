# ----------------------------------------------------------------------------
# config.mk : flow settings for the cmu macro
# ----------------------------------------------------------------------------

# ============================================================================
# Design and machine
# ============================================================================

export DESIGN        = cmu
export RTL_FILES     = $(sort $(wildcard $(ROOT)/rtl/*.sv))
export SDC_FUNC      = $(ROOT)/constraints/cmu_func.sdc
export SDC_SHIFT     = $(ROOT)/constraints/cmu_shift.sdc

# The same layout from one input at one thread count only (seven, as the
# layouts of Gaylord-CMU runs since run G)
export NUM_THREADS  ?= 7
export CPUS         ?=

# ============================================================================
# Kit
# ============================================================================

export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SRAM_LEF      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner (SS, 0.63 V, 100 C). The SRAM has a typical view only.
LIB_NAMES            = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                       OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                       SEQ_%_SS_nldm_220123.lib
export SLOW_LIBS     = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(LIB_NAMES))))

# Fast corner (FF, 0.77 V, 0 C) for hold
FAST_NAMES           = AO_%_FF_nldm_211120.lib.gz INVBUF_%_FF_nldm_220122.lib.gz \
                       OA_%_FF_nldm_211120.lib.gz SIMPLE_%_FF_nldm_211120.lib.gz \
                       SEQ_%_FF_nldm_220123.lib
export FAST_LIBS     = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(FAST_NAMES))))

export TAP_CELL      = TAPCELL_ASAP7_75t_L
export TIE_LO        = TIELOx1_ASAP7_75t_L
export TIE_HI        = TIEHIx1_ASAP7_75t_L

# ============================================================================
# Synthesis
# ============================================================================

# Flops come from the LVT library, logic from all three flavours.
export FLOP_LIB      = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ABC_PERIOD_PS = 943
export DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
export SLVT_MAX_PCT  = 32
export SYNTH_UNITS   = cmu_intake cmu_spline cmu_sequencer cmu_lane cmu_split cmu_rf_slice \
                       cmu_home_select cmu_home_target cmu_queue cmu_drain cmu_cfg
export STRUCTURAL_UNITS = cmu_spline cmu_lane

# ============================================================================
# Scan
# ============================================================================

export SCAN_ENABLE   = scan_en
export SCAN_TIE      = TIELOx1_ASAP7_75t_R

# Chains 0 to 14 on clk_core and chain 15 on clk_cfg, each cut into columns of
# 4 um and stitched up and down them.
export SCAN_CORE_CLOCK  = clk_core
export SCAN_CFG_CLOCK   = clk_cfg
export SCAN_CORE_CHAINS = 15
export SCAN_COLUMN      = 4.0
export SCAN_END_EXCLUDE = *meta* u_*reset*sync.*
export SCAN_BALANCE_PCT = 1
# After the clock tree, each chain is ordered by clock arrival at FF, latest
# first, in steps of this size (scan_restitch.tcl), well inside a scan flop's
# clock-to-output at FF (about 29 ps).
export SCAN_ORDER_STEP_PS = 3

# ============================================================================
# Floorplan
# ============================================================================

export CORE_UTIL_PCT = 53
# Core length of the outline frozen with the RTL (run T1)
export CORE_WIDTH    = 558.144
export CORE_HEIGHT   = 89.64
export CORE_MARGIN   = 1.08
export MACRO_HALO    = 2.0
export TAP_DISTANCE  = 25
export CHANNEL_MIN   = 14.0

# Repair and the clock tree may grow the cell area by a quarter of the
# floorplan figure before the final database counts as too full.
export UTIL_FINAL_MAX_PCT = 66

# Queue SRAMs in pair order from west to east, each pair facing its channel.
export SRAM_ORDER    = g_queue[0].u_queue.u_sram.u_macro g_queue[1].u_queue.u_sram.u_macro \
                       g_queue[2].u_queue.u_sram.u_macro g_queue[3].u_queue.u_sram.u_macro \
                       g_queue[4].u_queue.u_sram.u_macro g_queue[5].u_queue.u_sram.u_macro \
                       g_queue[6].u_queue.u_sram.u_macro g_queue[7].u_queue.u_sram.u_macro \
                       g_queue[8].u_queue.u_sram.u_macro g_queue[9].u_queue.u_sram.u_macro
# Channel widths hold each channel's units at the placement density, with
# the placer's padding, beside the 2 um keep-outs (section 11.3). Channel 5
# also carries the queues' read data to the drain, and held 2,162 of the
# 2,411 overflow of run T3's global route at 30 um. After setup and hold
# repair the middle rows of channels 1 to 4 held 71 to 78% cell area in run
# T4 (22, 22, 32, 34 um), where detailed routing did not close, and channel
# 5 59%; each of the four is widened by its worst row use over 60%, taken
# from the rows west of the bank (34% at synthesis).
export CHANNELS      = 28.0 26.0 42.0 40.0 42.0
# Units held in each channel during global placement, each in a column of
# its own from west to east: the west SRAM's queue, the slices, the east
# SRAM's queue
export CHANNEL_UNITS = g_queue[0] u_slice_home u_home_select g_queue[1]; \
                       g_queue[2] g_slice[1] g_queue[3]; \
                       g_queue[4] g_slice[2] g_slice[4] g_queue[5]; \
                       g_queue[6] g_slice[3] g_slice[5] g_queue[7]; \
                       g_queue[8] g_slice[6] g_slice[7] g_queue[9]
# Cells of these units whose loads all lie in one held unit join its column
export CHANNEL_FOLLOWERS = u_split

# Units by instance prefix, west to east, for the regions outside the bank.
export WEST_UNITS    = u_cfg u_core_reset_sync u_cfg_reset_sync u_cfg_reset_core_sync
export SPLINE_UNITS  = u_intake u_spline
export LANE_UNITS    = u_sequencer g_lane u_split
export EAST_UNITS    = u_drain

export PIN_LAYER_NS  = M5
export PIN_LAYER_WE  = M4
export PIN_PITCH_N   = 0.240
export PIN_PITCH_S   = 0.144

# ============================================================================
# Power grid
# ============================================================================

# The straps of a pair stand the deck's wide-metal spacing apart (M9.S.8,
# 1.0 um). At 2.0 um the inner stack of a channel's end pair stood inside
# the first slice's bus columns and raised the overflow beside it (run G2).
export STRAP_WIDTH        = 1.600
export STRAP_SPACING      = 1.000
export M9_PITCH           = 10.800
export CHANNEL_PAIR_PITCH = 16.800
export M8_PITCH           = 21.600
export SRAM_STRAP_WIDTH   = 0.408
export SRAM_STRAP_PITCH   = 4.000
# Cut pitch of every grid stack that passes V6 (V6.S.1-2-3 asks for 45 nm
# between 32 nm cuts) and V8 (40 nm cuts on a 97 nm pitch)
export GRID_CUT_PITCH     = 0.114
export V6_SPACING_MIN     = 45

# ============================================================================
# Placement and routing layers
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PLACE_DENSITY         = 0.60
# Timing-driven global placement took 25 to 48 minutes at this size, beyond
# the time that continuous integration allows, so setup is repaired after it.
export GPL_TIMING_DRIVEN     ?= 0
export GPL_ROUTABILITY_DRIVEN ?= 0
export SCAN_TREE_CELL        = BUFx12f_ASAP7_75t_L
export SCAN_TREE_GROUP       = 256
export RESET_TREE_MIN        = 500
export RESET_TREE_GROUP      = 128
export REPAIR_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
export REPAIR_SLEW_MARGIN    = 50
export REPAIR_PASSES         = 10
export REPAIR_TNS_PCT        = 20
# Serial repeater chains of repair_design over this length keep one
# repeater in each step, upsized (long_wires.tcl). In run T8 the drain's
# pick reached queue 3 through 20 BUFx2 about 13 um apart.
export LONG_WIRE_MIN_UM      = 100
export LONG_WIRE_STEP_UM     = 40
export LONG_WIRE_BUF         = BUFx12f

# ============================================================================
# Clock tree
# ============================================================================

export SRAM_MASTER          = fakeram_256x128
export CTS_ROOT_BUF         = BUFx24_ASAP7_75t_L
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 20
# A leaf of run T1 behind a broadcast clock gate spanned 82 um and reached
# 421 ps of clock slew at TT, so leaves are kept within 25 um.
export CTS_CLUSTER_DIAMETER = 25
# Clock gates form a tree of their own, in groups of four within 20 um.
export CTS_MACRO_CLUSTER_SIZE     = 4
export CTS_MACRO_CLUSTER_DIAMETER = 20
export CTS_SRAM_BUF         = BUFx12f_ASAP7_75t_L
# With a figure above 0, each SRAM clock is then fed from a net higher in the
# tree so that it arrives this much ahead of the registers at SS
# (sram_clock.tcl). In run T3 the SRAM wires hung on the shared upper nets
# and made their registers up to 48 ps later. Behind buffers of their own
# (run T5) the SRAM clocks came 55 to 90 ps earlier, and hold buffers fell
# from 12,953 (T4) to 9,255, those before queue inputs from 9,352 to 4,756.
export CLOCK_SRAM_EARLY_PS ?= 80
# Spacing of repeaters on the trunk from the clock pin to the root; 0 leaves
# the trunk as the tree builder made it.
export CLOCK_TRUNK_STEP    ?= 0
# Post-tree balancing raises early branches toward a target latency chosen
# so that the mean rises by at most CLOCK_BALANCE_RAISE_PS.
export CLOCK_DELAY_BUF        = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_STEP_PS    = 20
export CLOCK_DELAY_CHAIN_MAX  = 6
export CLOCK_BALANCE_RAISE_PS = 55
export CLOCK_BALANCE_PASSES   = 3
# Hold buffers may use the delay cells, which the general list bars.
export HOLD_CELLS           = HB*_ASAP7_75t_L
# Setup repair on the propagated tree, with gate cloning and the last-gasp
# pass left out, in a stage of its own; the iteration cap bounds its time.
export CTS_REPAIR_TNS_PCT    = 50
export CTS_REPAIR_ITERATIONS = 1500
export HOLD_MARGIN          = 10
export HOLD_BUFFER_PCT      = 20

# ============================================================================
# Routing
# ============================================================================

# The overflow of the trial route sat where the buses enter the bank from
# the west, on M4 and M6, with the layers at 22% of their capacity overall.
# The upper layers keep a smaller reserve, since detailed routing finds its
# way there more easily than on M2 and M3.
export GRT_ADJUST_M2    = 0.40
export GRT_ADJUST_M3    = 0.25
export GRT_ADJUST_UPPER = 0.10
export GRT_ITERATIONS   = 10
export GRT_CLOCK_NDR   ?= 0
# Repair on global-route parasitics: the placement estimate misses the
# detours of the nets that cross the SRAM pairs on M6, which cost about
# 400 ps between detailed placement and global route in runs T6 and T8.
# With the long repeater chains thinned, this repair took T8's database from
# -567.3 ps to -73.2 ps on the first route's parasitics (run T10).
export GRT_REPAIR      ?= 1
export GRT_REPAIR_TNS_PCT    = 20
export GRT_REPAIR_ITERATIONS = 1000
# Clock balanced again on global-route parasitics ahead of the repair, with
# the mean allowed to rise by GRT_CLOCK_RAISE_PS (specification 11.5)
export GRT_CLOCK_BALANCE  ?= 1
export GRT_CLOCK_RAISE_PS ?= 80
# Detailed routing runs to the router's own limit of 64 passes. Run T1 was
# capped at four passes on an overflowing grid and kept 928 violations.
export DRT_END_ITER     ?= 64
# The filler placer fills each threshold voltage's rows from cells of the
# same flavour, so every flavour that the netlist uses is listed.
export FILL_CELLS       = $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                          DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ============================================================================
# ECO on the routed database
# ============================================================================

# Clock slew, slew, hold and setup are repaired once more on extracted
# parasitics at both corners. Only the new and resized cells move, and only
# their nets are routed again. A second round (9_eco2) repeats the ECO on
# the first round's own extraction, and the final stage reads its database
# (run T16e on T16's route: hold buffers 2,300, setup -382.1 -> -90.4 ps in
# its session, routed -93.6 ps and hold -12.0 ps; the second round, run
# T16e2: routed -51.8 ps and hold +2.9 ps, flow's extraction at SS).
# A third round (run T20c) mends the hold misses that the second round's
# route leaves. Since run T21 the late clock stage (9_skew) runs before the
# third round and a fourth round repairs setup at every failing endpoint
# (run T21a). Since run T23 the clock fix (9_clkfix) follows the fourth
# round: slow clock pins to a neighbouring leaf or behind a buffer, and a
# delay ahead of the leaf of the early port registers, with no repair after
# it. FINAL_INPUT = 9_eco5 adds the clock trim (9_trim) and a fifth round
# instead; in run T21b its route left setup at -4.0 ps (flow's extraction),
# so it is not the default. Since run T25 the closing repair (9_close)
# follows the clock fix and the final stage reads it.
export FINAL_INPUT        = 9_close
export ECO_SLEW_MARGIN    = 10
# The closing repair (9_close, eco_close.tcl) repairs setup within
# ECO_CLOSE_SETUP_MARGIN at SS and hold within ECO_CLOSE_HOLD_MARGIN, with
# the constraints read on the extracted wires. In run T24 the fourth
# round's route took 7.2 ps from the setup that its session had left at the
# clock gate's enable (-18.9 to -26.1 ps), hence the larger setup margin.
export ECO_CLOSE_SETUP_MARGIN = 8
export ECO_CLOSE_HOLD_MARGIN  = 5
export ECO_CLOSE_SETUP_PASSES = 5
# Delays that the closing repair may put ahead of a clock gate's clock pin,
# and the hold slack that a gate's change may leave the registers behind it
# before the hold repair (in run T25 every delay ahead of the split's
# broadcast gates took 4 ps or more of hold from their registers at FF)
export ECO_CLOSE_GATE_HOLD    = 2
# Where no delay within those bounds brings the least setup slack of a
# gate's enable and its registers to ECO_CLOSE_SETUP_MARGIN, the one with
# the most of it is taken if hold stays at least this (run T26: the
# broadcast gate of destination 0, group 1, refused SLVT behind a BUFx2
# RVT at -3.8 ps of hold, which had given the enable +28.0 ps and the
# registers +2.2 ps of setup, and ended at -12.1 ps in sign-off)
export ECO_CLOSE_GATE_HOLD_MIN = -5
# The closing repair puts the delay of ECO_CLOSE_PORT_DELAYS that brings
# them nearest the mean ahead of each leaf with port registers more than
# ECO_CLOSE_PORT_PS ahead of the mean at SS (sign-off's bound is 47.15 ps;
# in run T26 the clock fix left them at up to 48.4 ps in sign-off)
export ECO_CLOSE_PORT_PS      = 40
# The hold that a port delay may leave the leaf's registers before the hold
# repair: the paths into them gain setup by the same delay (on this
# commit's fourth round the clock fix's BUFx4 ahead of the drain's leaf 78
# took pkt1_data[25] from 8.6 to -16.4 ps of hold and from 90.6 to 113.0 ps
# of setup, and was refused at its 3 ps)
export ECO_CLOSE_PORT_HOLD_MIN = -25
export ECO_CLOSE_PORT_DELAYS  = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R \
                                HB1xp67_ASAP7_75t_L
export ECO_CLOSE_GATE_DELAYS  = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R \
                                HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
# The fourth round (9_eco4) repairs setup at every failing endpoint: with 10%
# the third round of run T21 worked on 1 of its 12 failing endpoints and
# left 3 (-11.5 ps at SS in sign-off).
export ECO4_REPAIR_TNS_PCT = 100
export ECO4_SETUP_PASSES   = 20
# The clock trim (9_trim) delays port registers more than this ahead of the
# mean at SS by one cell of this kind (sign-off's bound is 47.15 ps).
export ECO_PORT_PULL_PS     = 44
export ECO_PORT_PULL_BUFFER = BUFx2_ASAP7_75t_L
# The clock fix (9_clkfix, eco_clkfix.tcl) moves register clock pins slower
# than ECO_FIX_SLEW_PS at SS to the leaf of a register within
# ECO_FIX_RADIUS_UM whose clock pin is at most ECO_FIX_TARGET_SLEW_PS, or,
# where no leaf can take them, behind an ECO_FIX_BUFFER on their own net,
# counted as ECO_FIX_BUFFER_PS.
# Sign-off's limit is 60 ps at TT; on run T21a's routed tree the pins over it
# read 83 to 101 ps at SS in the flow, and the next pins (59.1 ps at TT) 68
# ps. The leaf of port registers ahead of the mean by more than
# ECO_PORT_PULL_PS at SS gets an ECO_PORT_DELAY_BUFFER ahead of its driver
# if each of its registers keeps ECO_PORT_KEEP_PS of setup and hold slack.
export ECO_FIX_SLEW_PS        = 75
export ECO_FIX_RADIUS_UM      = 15
export ECO_FIX_TARGET_SLEW_PS = 50
export ECO_FIX_BUFFER         = BUFx4_ASAP7_75t_L
export ECO_FIX_BUFFER_PS      = 15
# What a move to another leaf may cost besides its latency: the
# reconvergence credit and derate of the clock path that the pin no longer
# shares (16 ps in the first try of run T23).
export ECO_FIX_CRPR_PS        = 20
export ECO_PORT_DELAY_BUFFER  = BUFx4_ASAP7_75t_L
export ECO_PORT_KEEP_PS       = 3
export ECO_HOLD_MARGIN    = 5
export ECO_SETUP_PASSES   = 5
export ECO_REPAIR_TNS_PCT = 10
# Detailed route attempts of the ECO: after DRT-1231 the named pins' nets are
# taken up and routed again.
export ECO_ROUTE_TRIES    = 4
# Clock pins slower than this at SS on the extracted wires get a stronger
# driver in the ECO (sign-off's limit is 60 ps at TT).
export ECO_CLOCK_SLEW_PS  = 70
# ECO_CLOCK_STAGE = 1 runs the ECO's clock stage (9_clock) ahead of the
# repair rounds; 0 leaves it out, and the first repair round reads the
# route (run T17's chain). On one route (run T20) the clock stage met the
# slew limit on the clock nets but left port registers up to 72.7 ps from
# the mean, hold at SS -35.3 ps and setup -61.4 ps, against 44.2 ps, -8.5 ps
# (FF) and -39.7 ps without it, so it is left out.
export ECO_CLOCK_STAGE       = 0
# A clock net whose name matches the pattern, with a sink slower than this
# at SS, gets a buffer of this kind in the ECO's clock stages (repair_design
# leaves clock nets alone; the slew limit is 320 ps; run T18: no pin over it,
# against 3 in T17). Only the SRAM clock feeds: a split of the tree's upper
# nets moved port registers off the mean (run T20a).
export ECO_CLOCK_NET_PATTERN = clknet_sram_feed_*
export ECO_CLOCK_NET_SLEW_PS = 250
export ECO_CLOCK_NET_BUFFER  = BUFx12f_ASAP7_75t_L
# A leaf already at BUFx24 that drives a register clock pin slower than this
# at SS is split in the clock stages (run T20c: sign-off's 60 ps limit at TT
# missed at 12 pins, worst 113.9 ps at TT and 118.5 ps at SS in the flow).
export ECO_CLOCK_SPLIT_SLEW_PS = 55
# The late clock stage (9_skew) runs between the second and the third repair
# round, on the second round's extraction: besides the clock nets and leaves
# it delays the capture clock of each setup miss where the registers behind
# the delay have the time (useful skew; run T20c: setup -34.3 ps at 22
# endpoints, whose capture registers had up to 567 ps of setup slack on
# their own paths out). ECO_SKEW = 0 leaves the stage out.
export ECO_SKEW               = 1
export ECO_SKEW_TARGET_PS     = 10
export ECO_SKEW_MARGIN_PS     = 10
export ECO_SKEW_HOLD_MARGIN_PS = 0
export ECO_SKEW_LEVELS        = 4
export ECO_SKEW_BUFFER        = BUFx4_ASAP7_75t_L
export ECO_SKEW_STEP_PS       = 30
export ECO_SKEW_STEP_FAST_PS  = 20
export ECO_SKEW_MAX_BUFFERS   = 2
export ECO_SKEW_MAX_CELLS     = 400

# ============================================================================
# Static IR estimate
# ============================================================================

# Sign-off's power basis of run T1: each SRAM at 6.0 mW (its Liberty power
# plus the configured 3 mW) and the logic at 33.7 mW. Load A spreads the
# logic in proportion to each cell's vectorless power. Load B gives each
# unit its share of run T1's workload in mW (top stands for the cells
# outside the units), and the cells of the other units share the rest.
export IR_DB          ?= 6_cts
export IR_GRID        ?= 0
export IR_SRAM_MW      = 6.0
export IR_LOGIC_MW     = 33.7
export IR_WORKLOAD_MW  = top 12.53 g_lane 4.98 g_queue 2.39 u_spline 2.38 u_drain 1.81 \
                         g_slice 1.60 u_sequencer 1.22 u_slice_home 1.11 u_split 1.01 \
                         u_cfg 0.25 u_home_select 0.19 u_intake 0.05
