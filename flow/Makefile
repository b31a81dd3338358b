# ----------------------------------------------------------------------------
# Makefile : cmu implementation stages through detailed placement
# ----------------------------------------------------------------------------

ROOT    := $(abspath ..)
include config.mk

export ROOT
export BUILD   ?= $(ROOT)/build/$(DESIGN)
export REPORTS  = $(BUILD)/reports
export LOGS     = $(BUILD)/logs
export SCRIPTS  = $(CURDIR)/scripts
export TMPDIR  ?= /tmp

PIN      = $(if $(CPUS),taskset -c $(CPUS))
OPENROAD = $(PIN) openroad -no_init -threads $(NUM_THREADS) -exit
PYROAD   = $(PIN) openroad -no_init -threads $(NUM_THREADS) -python
YOSYS    = $(PIN) yosys -q

# Each stage logs with its wall time and fails on its own errors.
define stage
	@mkdir -p $(BUILD) $(REPORTS) $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, $(NUM_THREADS) threads, exit $$status" | tee -a $(LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -n 30 $(LOGS)/$(1).log; exit $$status; fi
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: all synth floorplan pdn gpl dpl cts grt route eco final place ci check timing timing-final clocks clean

all: place
synth:     $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
gpl:       $(BUILD)/4_gpl.odb
dpl:       $(BUILD)/5_dpl.odb
tree:      $(BUILD)/6_tree.odb
cts:       $(BUILD)/6_cts.odb
grt:       $(BUILD)/7_grt.odb
route:     $(BUILD)/8_route.odb
eco:       $(BUILD)/$(FINAL_INPUT).odb
final:     $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/cmu_slow.lib $(BUILD)/cmu_fast.lib
place:     dpl check timing

# Continuous integration runs through global placement and the floorplan check.
ci: gpl
	$(call stage,check_gpl,$(PYROAD) $(SCRIPTS)/check_floorplan.py $(BUILD)/4_gpl.odb)

check: $(BUILD)/5_dpl.odb
	$(call stage,check_dpl,$(PYROAD) $(SCRIPTS)/check_floorplan.py $(BUILD)/5_dpl.odb)

timing: $(BUILD)/5_dpl.odb
	$(call stage,timing,$(OPENROAD) $(SCRIPTS)/report_timing.tcl)
	@cat $(REPORTS)/timing_summary.txt

timing-final: $(BUILD)/final.odb
	@mkdir -p $(REPORTS)/final
	$(call stage,timing_final,REPORTS=$(REPORTS)/final TIMING_STAGE=final $(OPENROAD) $(SCRIPTS)/report_timing.tcl)
	@cat $(REPORTS)/final/timing_summary.txt

clocks: $(BUILD)/final.odb
	$(call stage,clock_slow,VIEW_CORNER=slow CLOCK_DB=$(BUILD)/final.odb $(OPENROAD) $(SCRIPTS)/clock_report.tcl)
	$(call stage,clock_fast,VIEW_CORNER=fast CLOCK_DB=$(BUILD)/final.odb $(OPENROAD) $(SCRIPTS)/clock_report.tcl)
	@cat $(REPORTS)/clock_slow.txt $(REPORTS)/clock_fast.txt

clean:
	rm -rf $(BUILD)

# ============================================================================
# Stages
# ============================================================================

# Settings of a stage are kept in a file that changes only with them, so that
# a new setting restarts the flow from the stage that reads it.
SYNTH_VARS     = SYNTH_UNITS STRUCTURAL_UNITS RTL_FILES FLOP_LIB ABC_PERIOD_PS DONT_USE SLOW_LIBS SRAM_LIB TIE_LO TIE_HI
SCAN_VARS      = SCAN_ENABLE SCAN_TIE CELL_LEFS
FLOORPLAN_VARS = CORE_UTIL_PCT CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO TAP_DISTANCE TAP_CELL CHANNEL_MIN \
                 SRAM_ORDER CHANNELS WEST_UNITS SPLINE_UNITS LANE_UNITS EAST_UNITS \
                 PIN_LAYER_NS PIN_LAYER_WE PIN_PITCH_N PIN_PITCH_S
PDN_VARS       = STRAP_WIDTH STRAP_SPACING M9_PITCH CHANNEL_PAIR_PITCH M8_PITCH SRAM_STRAP_WIDTH SRAM_STRAP_PITCH GRID_CUT_PITCH \
                 V6_SPACING_MIN
GPL_VARS       = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CHANNEL_UNITS CHANNEL_FOLLOWERS EAST_UNITS MACRO_HALO SCAN_ENABLE SCAN_CORE_CLOCK SCAN_CFG_CLOCK SCAN_CORE_CHAINS \
                 SCAN_COLUMN SCAN_END_EXCLUDE SCAN_TREE_CELL LONG_WIRE_MIN_UM LONG_WIRE_STEP_UM LONG_WIRE_BUF SCAN_TREE_GROUP RESET_TREE_MIN RESET_TREE_GROUP MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER REPAIR_DONT_USE \
                 REPAIR_SLEW_MARGIN
DPL_VARS       = REPAIR_PASSES REPAIR_TNS_PCT
TREE_VARS      = SRAM_MASTER CLOCK_TRUNK_STEP CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_CLUSTER_SIZE \
                 CTS_MACRO_CLUSTER_DIAMETER CTS_SRAM_BUF CLOCK_SRAM_EARLY_PS CLOCK_DELAY_BUF CLOCK_DELAY_STEP_PS CLOCK_DELAY_CHAIN_MAX \
                 CLOCK_BALANCE_RAISE_PS CLOCK_BALANCE_PASSES
SCAN_ORDER_VARS = SCAN_ORDER_STEP_PS SCAN_CORE_CHAINS SCAN_END_EXCLUDE
CTS_REPAIR_VARS = REPAIR_PASSES CTS_REPAIR_TNS_PCT CTS_REPAIR_ITERATIONS REPAIR_SLEW_MARGIN LONG_WIRE_MIN_UM LONG_WIRE_STEP_UM LONG_WIRE_BUF
CTS_VARS       = HOLD_CELLS HOLD_MARGIN HOLD_BUFFER_PCT FAST_LIBS
GRT_VARS       = GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER GRT_ITERATIONS GRT_CLOCK_NDR GRT_CLOCK_BALANCE GRT_CLOCK_RAISE_PS CLOCK_DELAY_BUF CLOCK_DELAY_STEP_PS CLOCK_DELAY_CHAIN_MAX CLOCK_BALANCE_PASSES CTS_ROOT_BUF GRT_REPAIR GRT_REPAIR_TNS_PCT GRT_REPAIR_ITERATIONS REPAIR_SLEW_MARGIN REPAIR_PASSES LONG_WIRE_MIN_UM LONG_WIRE_STEP_UM LONG_WIRE_BUF
ROUTE_VARS     = DRT_END_ITER FILL_CELLS
FINAL_VARS     = FINAL_INPUT
# The clock stages' own settings, so that they restart only those stages
SKEW_VARS      = ECO_SKEW ECO_CLOCK_NET_PATTERN ECO_CLOCK_NET_SLEW_PS ECO_CLOCK_NET_BUFFER ECO_CLOCK_SPLIT_SLEW_PS \
                 ECO_SKEW_TARGET_PS ECO_SKEW_MARGIN_PS ECO_SKEW_HOLD_MARGIN_PS ECO_SKEW_LEVELS ECO_SKEW_BUFFER ECO_SKEW_STEP_PS ECO_SKEW_STEP_FAST_PS ECO_SKEW_MAX_BUFFERS ECO_SKEW_MAX_CELLS
ECO4_VARS      = ECO4_REPAIR_TNS_PCT ECO4_SETUP_PASSES
CLKFIX_VARS    = ECO_FIX_SLEW_PS ECO_FIX_RADIUS_UM ECO_FIX_TARGET_SLEW_PS ECO_FIX_BUFFER ECO_FIX_BUFFER_PS ECO_FIX_CRPR_PS ECO_PORT_PULL_PS ECO_PORT_DELAY_BUFFER ECO_PORT_KEEP_PS ECO_SKEW_MARGIN_PS GRT_ITERATIONS
CLOSE_VARS     = ECO_CLOSE_SETUP_MARGIN ECO_CLOSE_HOLD_MARGIN ECO_CLOSE_SETUP_PASSES ECO_CLOSE_GATE_DELAYS ECO_CLOSE_GATE_HOLD ECO_CLOSE_GATE_HOLD_MIN \
                 ECO_CLOSE_PORT_PS ECO_CLOSE_PORT_HOLD_MIN ECO_CLOSE_PORT_DELAYS HOLD_CELLS HOLD_BUFFER_PCT
TRIM_VARS      = ECO_CLOCK_SPLIT_SLEW_PS ECO_PORT_PULL_PS ECO_PORT_PULL_BUFFER ECO_SKEW_STEP_PS ECO_SKEW_MARGIN_PS GRT_ITERATIONS
ECO_VARS       = ECO_CLOCK_STAGE ECO_CLOCK_SLEW_PS ECO_ROUTE_TRIES GRT_ITERATIONS ECO_HOLD_MARGIN ECO_SETUP_PASSES ECO_REPAIR_TNS_PCT HOLD_CELLS HOLD_BUFFER_PCT ECO_SLEW_MARGIN DRT_END_ITER FILL_CELLS

$(BUILD)/%.vars: FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' $(foreach v,$($(shell echo $* | tr a-z A-Z)_VARS),'$(v)=$($(v))') > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

$(BUILD)/1_synth.v: $(RTL_FILES) scripts/synth.tcl scripts/sync_reset_map.v $(BUILD)/synth.vars
	$(call stage,1_synth_yosys,$(YOSYS) -c $(SCRIPTS)/synth.tcl)

$(BUILD)/1_synth.odb: $(BUILD)/1_synth.v scripts/scan_replace.py $(BUILD)/scan.vars
	$(call stage,1_synth_scan,$(PYROAD) $(SCRIPTS)/scan_replace.py)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb scripts/floorplan.py $(BUILD)/floorplan.vars
	$(call stage,2_floorplan,$(PYROAD) $(SCRIPTS)/floorplan.py)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb scripts/pdn.tcl scripts/grid_cut_check.tcl $(BUILD)/pdn.vars
	$(call stage,3_pdn,$(OPENROAD) $(SCRIPTS)/pdn.tcl)

$(BUILD)/4_gpl.odb: $(BUILD)/3_pdn.odb scripts/global_place.tcl scripts/long_wires.tcl scripts/unit_regions.tcl scripts/scan_stitch.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/gpl.vars
	$(call stage,4_gpl,$(OPENROAD) $(SCRIPTS)/global_place.tcl)

$(BUILD)/5_dpl.odb: $(BUILD)/4_gpl.odb scripts/detail_place.tcl scripts/mirror.tcl scripts/setup.tcl $(BUILD)/dpl.vars
	$(call stage,5_dpl,$(OPENROAD) $(SCRIPTS)/detail_place.tcl)
	$(call stage,5_dpl_mirror,MIRROR_INPUT=5_dpl_placed MIRROR_OUTPUT=5_dpl $(OPENROAD) $(SCRIPTS)/mirror.tcl)

$(BUILD)/6_tree.odb: $(BUILD)/5_dpl.odb scripts/clock_tree.tcl scripts/mirror.tcl scripts/clock_balance.tcl scripts/sram_clock.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/tree.vars
	$(call stage,6_tree,$(OPENROAD) $(SCRIPTS)/clock_tree.tcl)
	$(call stage,6_tree_mirror,MIRROR_INPUT=6_tree_placed MIRROR_OUTPUT=6_tree $(OPENROAD) $(SCRIPTS)/mirror.tcl)

$(BUILD)/6_scan.odb: $(BUILD)/6_tree.odb scripts/scan_restitch.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/scan_order.vars
	$(call stage,6_scan,$(OPENROAD) $(SCRIPTS)/scan_restitch.tcl)

$(BUILD)/6_cts_setup.odb: $(BUILD)/6_scan.odb scripts/cts_repair.tcl scripts/mirror.tcl scripts/long_wires.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/cts_repair.vars
	$(call stage,6_cts_repair,$(OPENROAD) $(SCRIPTS)/cts_repair.tcl)
	$(call stage,6_cts_mirror,MIRROR_INPUT=6_cts_setup_placed MIRROR_OUTPUT=6_cts_setup $(OPENROAD) $(SCRIPTS)/mirror.tcl)

$(BUILD)/6_cts.odb: $(BUILD)/6_cts_setup.odb scripts/hold_repair.tcl scripts/mirror.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/cts.vars
	$(call stage,6_hold,$(OPENROAD) $(SCRIPTS)/hold_repair.tcl)
	$(call stage,6_hold_mirror,MIRROR_INPUT=6_cts_placed MIRROR_OUTPUT=6_cts $(OPENROAD) $(SCRIPTS)/mirror.tcl)

$(BUILD)/7_grt.odb: $(BUILD)/6_cts.odb scripts/global_route.tcl scripts/clock_grt_balance.tcl scripts/clock_balance.tcl scripts/global_reroute.tcl scripts/long_wires.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/grt.vars
	$(if $(filter 1,$(GRT_CLOCK_BALANCE)),$(call stage,7_grt_latency,GRT_BALANCE_STEP=measure $(OPENROAD) $(SCRIPTS)/clock_grt_balance.tcl))
	$(if $(filter 1,$(GRT_CLOCK_BALANCE)),$(call stage,7_grt_balance,GRT_BALANCE_STEP=apply $(OPENROAD) $(SCRIPTS)/clock_grt_balance.tcl))
	$(call stage,7_grt,GRT_INPUT=$(if $(filter 1,$(GRT_CLOCK_BALANCE)),6_cts_balanced,6_cts) $(OPENROAD) $(SCRIPTS)/global_route.tcl)
	$(if $(filter 1,$(GRT_REPAIR)),$(call stage,7_grt_reroute,$(OPENROAD) $(SCRIPTS)/global_reroute.tcl))

$(BUILD)/8_route.odb: $(BUILD)/7_grt.odb scripts/detail_route.tcl scripts/setup.tcl $(BUILD)/route.vars
	$(call stage,8_route,$(OPENROAD) $(SCRIPTS)/detail_route.tcl)

$(BUILD)/8_route.spef: $(BUILD)/8_route.odb scripts/extract.tcl
	$(call stage,8_extract,EXTRACT_INPUT=8_route $(OPENROAD) $(SCRIPTS)/extract.tcl)

# Clock stage: slow clock nets get a repeater and slow leaves at BUFx24 are
# split, then the repair rounds see the new clock nets on their extraction.
$(BUILD)/9_clock.odb: $(BUILD)/8_route.odb $(BUILD)/8_route.spef scripts/eco.tcl scripts/eco_clock.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/eco.vars $(BUILD)/skew.vars
	$(call stage,9_clock,ECO_STEP=clock ECO_SKEW=0 ECO_INPUT=8_route ECO_OUTPUT=9_clock $(OPENROAD) $(SCRIPTS)/eco.tcl)

$(BUILD)/9_clock.spef: $(BUILD)/9_clock.odb scripts/extract.tcl
	$(call stage,9_clock_extract,EXTRACT_INPUT=9_clock $(OPENROAD) $(SCRIPTS)/extract.tcl)

# The first repair round reads the clock stage's database, or the route's
# with ECO_CLOCK_STAGE = 0.
REPAIR_INPUT = $(if $(filter 1,$(ECO_CLOCK_STAGE)),9_clock,8_route)

$(BUILD)/9_eco.odb: $(BUILD)/$(REPAIR_INPUT).odb $(BUILD)/$(REPAIR_INPUT).spef scripts/eco.tcl scripts/setup.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/eco.vars
	$(call stage,9_eco,ECO_STEP=repair ECO_INPUT=$(REPAIR_INPUT) ECO_OUTPUT=9_eco $(OPENROAD) $(SCRIPTS)/eco.tcl)

# Second round on the first round's routed wires: the hold buffers and sizes
# of the first round move the clock and data arrivals that it was judged on.
$(BUILD)/9_eco.spef: $(BUILD)/9_eco.odb scripts/extract.tcl
	$(call stage,9_extract,EXTRACT_INPUT=9_eco $(OPENROAD) $(SCRIPTS)/extract.tcl)

$(BUILD)/9_eco2.odb: $(BUILD)/9_eco.odb $(BUILD)/9_eco.spef scripts/eco.tcl scripts/setup.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/eco.vars
	$(call stage,9_eco2,ECO_STEP=repair ECO_INPUT=9_eco ECO_OUTPUT=9_eco2 $(OPENROAD) $(SCRIPTS)/eco.tcl)

# Third round, on the second round's routed wires, for FINAL_INPUT = 9_eco3:
# the second round's route can leave hold misses of its own (run T20b).
$(BUILD)/9_eco2.spef: $(BUILD)/9_eco2.odb scripts/extract.tcl
	$(call stage,9_extract2,EXTRACT_INPUT=9_eco2 $(OPENROAD) $(SCRIPTS)/extract.tcl)

# The late clock stage (ECO_SKEW = 1) on the second round's extraction:
# clock nets and leaves, and useful skew at the setup misses that the two
# rounds leave; the third round repairs on its extraction.
$(BUILD)/9_skew.odb: $(BUILD)/9_eco2.odb $(BUILD)/9_eco2.spef scripts/eco.tcl scripts/eco_clock.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/eco.vars $(BUILD)/skew.vars
	$(call stage,9_skew,ECO_STEP=clock ECO_INPUT=9_eco2 ECO_OUTPUT=9_skew $(OPENROAD) $(SCRIPTS)/eco.tcl)

$(BUILD)/9_skew.spef: $(BUILD)/9_skew.odb scripts/extract.tcl
	$(call stage,9_skew_extract,EXTRACT_INPUT=9_skew $(OPENROAD) $(SCRIPTS)/extract.tcl)

THIRD_INPUT = $(if $(filter 1,$(ECO_SKEW)),9_skew,9_eco2)

$(BUILD)/9_eco3.odb: $(BUILD)/$(THIRD_INPUT).odb $(BUILD)/$(THIRD_INPUT).spef scripts/eco.tcl scripts/setup.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/eco.vars $(BUILD)/skew.vars
	$(call stage,9_eco3,ECO_STEP=repair ECO_INPUT=$(THIRD_INPUT) ECO_OUTPUT=9_eco3 $(OPENROAD) $(SCRIPTS)/eco.tcl)

# A fourth round on the third round's routed wires, for FINAL_INPUT = 9_eco4,
# with a setup repair of its own reach (ECO4_REPAIR_TNS_PCT, ECO4_SETUP_PASSES)
$(BUILD)/9_eco3.spef: $(BUILD)/9_eco3.odb scripts/extract.tcl
	$(call stage,9_extract3,EXTRACT_INPUT=9_eco3 $(OPENROAD) $(SCRIPTS)/extract.tcl)

$(BUILD)/9_eco4.odb: $(BUILD)/9_eco3.odb $(BUILD)/9_eco3.spef scripts/eco.tcl scripts/setup.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/eco.vars $(BUILD)/eco4.vars
	$(call stage,9_eco4,ECO_STEP=repair ECO_INPUT=9_eco3 ECO_OUTPUT=9_eco4 ECO_REPAIR_TNS_PCT=$(ECO4_REPAIR_TNS_PCT) \
	    ECO_SETUP_PASSES=$(ECO4_SETUP_PASSES) $(OPENROAD) $(SCRIPTS)/eco.tcl)

# Clock trim on the fourth round's extraction (eco_trim.tcl): slow leaves
# split toward their slowest sink and early port registers delayed; a fifth
# round repairs on its extraction, for FINAL_INPUT = 9_eco5.
$(BUILD)/9_eco4.spef: $(BUILD)/9_eco4.odb scripts/extract.tcl
	$(call stage,9_extract4,EXTRACT_INPUT=9_eco4 $(OPENROAD) $(SCRIPTS)/extract.tcl)

$(BUILD)/9_trim.odb: $(BUILD)/9_eco4.odb $(BUILD)/9_eco4.spef scripts/eco_trim.tcl scripts/eco_route.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/eco.vars $(BUILD)/trim.vars
	$(call stage,9_trim,ECO_INPUT=9_eco4 ECO_OUTPUT=9_trim $(OPENROAD) $(SCRIPTS)/eco_trim.tcl)

$(BUILD)/9_trim.spef: $(BUILD)/9_trim.odb scripts/extract.tcl
	$(call stage,9_trim_extract,EXTRACT_INPUT=9_trim $(OPENROAD) $(SCRIPTS)/extract.tcl)

$(BUILD)/9_eco5.odb: $(BUILD)/9_trim.odb $(BUILD)/9_trim.spef scripts/eco.tcl scripts/setup.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/eco.vars $(BUILD)/eco4.vars
	$(call stage,9_eco5,ECO_STEP=repair ECO_INPUT=9_trim ECO_OUTPUT=9_eco5 ECO_REPAIR_TNS_PCT=$(ECO4_REPAIR_TNS_PCT) \
	    ECO_SETUP_PASSES=$(ECO4_SETUP_PASSES) $(OPENROAD) $(SCRIPTS)/eco.tcl)

# Clock fix on the fourth round's extraction (eco_clkfix.tcl): slow clock
# pins moved to a neighbouring leaf or behind a buffer on their own net, and
# a delay ahead of the leaf of the early port registers, with no repair
# after it, for FINAL_INPUT = 9_clkfix.
$(BUILD)/9_clkfix.odb: $(BUILD)/9_eco4.odb $(BUILD)/9_eco4.spef scripts/eco_clkfix.tcl scripts/eco_route.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/eco.vars $(BUILD)/clkfix.vars
	$(call stage,9_clkfix,ECO_INPUT=9_eco4 ECO_OUTPUT=9_clkfix $(OPENROAD) $(SCRIPTS)/eco_clkfix.tcl)

$(BUILD)/9_clkfix.spef: $(BUILD)/9_clkfix.odb scripts/extract.tcl
	$(call stage,9_clkfix_extract,EXTRACT_INPUT=9_clkfix $(OPENROAD) $(SCRIPTS)/extract.tcl)

# Closing repair on the clock fix's extraction (eco_close.tcl), judged with
# the constraints read on the extracted wires: clock gates whose enable
# misses setup take another threshold and a delay ahead of their clock, then
# setup by sizing and hold, for FINAL_INPUT = 9_close.
$(BUILD)/9_close.odb: $(BUILD)/9_clkfix.odb $(BUILD)/9_clkfix.spef scripts/eco_close.tcl scripts/eco_route.tcl scripts/setup.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/eco.vars $(BUILD)/close.vars
	$(call stage,9_close,ECO_INPUT=9_clkfix ECO_OUTPUT=9_close $(OPENROAD) $(SCRIPTS)/eco_close.tcl)

$(BUILD)/final.odb: $(BUILD)/$(FINAL_INPUT).odb scripts/final.tcl scripts/setup.tcl $(SDC_FUNC) $(BUILD)/final.vars
	$(call stage,9_final,$(OPENROAD) $(SCRIPTS)/final.tcl)

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.py
	$(call stage,9_gds,$(PIN) $(PYTHON_EXE) $(SCRIPTS)/stream_gds.py)

$(BUILD)/cmu_%.lib: $(BUILD)/final.odb scripts/timing_view.tcl
	$(call stage,9_view_$*,VIEW_CORNER=$* $(OPENROAD) $(SCRIPTS)/timing_view.tcl)

# ============================================================================
# Layout picture
# ============================================================================

.PHONY: image
image: $(BUILD)/5_dpl.odb scripts/layout_image.py
	$(call stage,image_def,$(OPENROAD) $(SCRIPTS)/write_def.tcl)
	$(call stage,image,$(PYTHON_EXE) $(SCRIPTS)/layout_image.py $(BUILD)/5_dpl.def $(BUILD)/reports/cmu_placed.png 900)

# Global route use over the SRAM bank and a density map of each channel
.PHONY: density
density: $(BUILD)/7_grt.odb scripts/route_density.py
	$(call stage,density,$(PYROAD) $(SCRIPTS)/route_density.py $(BUILD)/7_grt.odb $(REPORTS)/route_density.txt)
	@head -n 12 $(REPORTS)/route_density.txt

.PHONY: image-final
image-final: $(BUILD)/final.odb scripts/layout_image.py
	$(call stage,image_final,$(PYTHON_EXE) $(SCRIPTS)/layout_image.py $(BUILD)/final.def $(BUILD)/reports/cmu_routed.png 900)

# ============================================================================
# Inspection
# ============================================================================

# Runs one script in the flow's environment, for reports outside the stages
.PHONY: run
run:
	$(OPENROAD) $(SCRIPT)

# Own static IR estimate of a placed database on sign-off's basis, with loads
# A and B, for comparing grids (not sign-off). IR_GRID=1 first replaces the
# database's grid with the one that pdn.tcl builds now. The database is not
# a prerequisite, so that the target never starts the flow.
.PHONY: ir-estimate
ir-estimate:
	$(call stage,ir_power,$(OPENROAD) $(SCRIPTS)/ir_power.tcl)
	$(call stage,ir_load_a,IR_LOAD=A $(OPENROAD) $(SCRIPTS)/ir_estimate.tcl)
	$(call stage,ir_load_b,IR_LOAD=B $(OPENROAD) $(SCRIPTS)/ir_estimate.tcl)
	@cat $(REPORTS)/ir_A.txt $(REPORTS)/ir_B.txt

# Nets across each cut of the SRAM bank, by layer and by bus, from the
# global route
.PHONY: cuts
cuts: $(BUILD)/7_grt.odb scripts/bank_cuts.py
	$(call stage,cuts,$(PYROAD) $(SCRIPTS)/bank_cuts.py $(BUILD)/7_grt.odb $(REPORTS)/route_segments.txt $(REPORTS)/bank_cuts.txt)
	@cat $(REPORTS)/bank_cuts.txt

# ============================================================================
# Hand-off views
# ============================================================================

include handoff.mk
