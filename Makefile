# ----------------------------------------------------------------------------
# Makefile : Gaylord-CMU build, checks and hand-off views
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/cmu.toml
# The flow writes the same layout from one input at one thread count only:
# the layouts of Gaylord-CMU runs since run G were built at seven.
NUM_THREADS   ?= 7
export NUM_THREADS

.PHONY: ci ci-function ci-flow ci-early unit intake-check model own-checks scan place handoff signoff clean

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks, coverage and mutants included, run beside the flow
# through global placement, and the early constraint check follows the flow
# on its globally placed database. The cores are shared out so that the two
# sides together fit a machine of 15 cores.
CI_CORES ?= 6

ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j $(CI_CORES)

ci-flow:
	$(MAKE) -C flow ci
	$(MAKE) ci-early

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early build/cmu/4_gpl.odb -j $(NUM_THREADS)

# ============================================================================
# Own checks
# ============================================================================

unit:
	tests/unit/run.sh
	tests/unit/run_control.sh
	tests/unit/run_output.sh

intake-check:
	tests/intake/run.sh

model:
	python3 model/cmu_model.py --check
	python3 model/cmu_model.py --throughput --atoms 2000 --seed 1

# Targets that signoff does not measure, judged on one database and the logs
# of a bench run. NETLIST, where given, replaces the netlist written from the
# database. Every check runs, and the summary fails if any of them does.
ODB           ?= build/cmu/final.odb
FLOORPLAN     ?= $(dir $(ODB))2_floorplan.odb
TIMING_REPORT ?= $(dir $(ODB))reports/timing_register_file.txt
BENCH         ?= build/signoff/cmu
CHECKS        ?= build/checks
PYROAD         = openroad -no_init -threads 1 -python

define own_check
	@if $(2) > $(CHECKS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	detail=$$(grep -v -x -e PASS -e FAIL -e '' $(CHECKS)/$(1).log \
	          | grep -v -e '^\[INFO' -e '^OpenROAD' -e '^Features' -e 'license' -e '\$$finish' | tail -n 1); \
	printf '%-5s %-15s %s\n' $$result $(1) "$$detail" | tee -a $(CHECKS)/summary.txt
endef

own-checks:
	@mkdir -p $(CHECKS)
	@echo "database $(ODB), netlist $(or $(NETLIST),written from the database), bench logs $(BENCH), commit $$(git rev-parse --short HEAD)" > $(CHECKS)/summary.txt
	$(call own_check,four_state,checks/four_state.sh $(or $(NETLIST),$(ODB)) $(CHECKS)/four_state)
	$(call own_check,four_state_rtl,checks/four_state.sh rtl $(CHECKS)/four_state_rtl)
	$(call own_check,utilization,$(PYROAD) checks/utilization.py $(FLOORPLAN) $(ODB))
	$(call own_check,slvt_share,$(PYROAD) checks/slvt_share.py $(ODB))
	$(call own_check,latency,python3 checks/latency.py $(BENCH))
	$(call own_check,register_file,python3 checks/register_file.py $(TIMING_REPORT))
	$(call own_check,floorplan,$(PYROAD) flow/scripts/check_floorplan.py $(ODB))
	@! grep -q '^FAIL' $(CHECKS)/summary.txt

# Shift through every chain of a stitched database, by default the placed one
SCAN_DB     ?= build/cmu/5_dpl.odb
SCAN_CHAINS ?= build/cmu/reports/scan_chains.txt
SCAN_WORK   ?= build/scan

scan:
	python3 tests/scan/scan_shift.py $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_WORK)

# ============================================================================
# Implementation
# ============================================================================

place:
	$(MAKE) -C flow place

# Hand-off views of the final database, read back, in build/cmu/handoff
handoff:
	$(MAKE) -C flow final handoff

# The whole run: every stage to GDS and the hand-off views, every sign-off
# check in both modes, then the project's own checks on the final database.
# Each part runs whatever the one before it gave, and its exit status and log
# are kept in VERDICTS. The target fails unless signoff gives PASS, or OPEN
# with every failure pending, and the scan simulation and every own check
# pass. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
VERDICTS      = build/verdicts

signoff:
	$(MAKE) -C flow final timing-final clocks
	@rm -rf $(VERDICTS) && mkdir -p $(VERDICTS)
	-{ signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); echo $$? > $(VERDICTS)/signoff.status; } 2>&1 \
	    | tee $(VERDICTS)/signoff.log
	-{ $(MAKE) scan SCAN_DB=build/cmu/final.odb; echo $$? > $(VERDICTS)/scan.status; } 2>&1 \
	    | tee $(VERDICTS)/scan.log
	-{ $(MAKE) own-checks ODB=build/cmu/final.odb TIMING_REPORT=build/cmu/reports/final/timing_register_file.txt; \
	   echo $$? > $(VERDICTS)/own_checks.status; } 2>&1 | tee $(VERDICTS)/own_checks.log
	@python3 checks/collect_verdicts.py $(VERDICTS) build/signoff/cmu/report.json $(CHECKS)/summary.txt

clean:
	rm -rf build/cmu build/ci
