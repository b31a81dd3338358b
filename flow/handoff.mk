# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of the final database and their read-back
# ----------------------------------------------------------------------------

HANDOFF   ?= $(BUILD)/handoff
STA        = $(PIN) sta -no_init -exit

corner_ss  = slow
corner_ff  = fast

HANDOFF_SDCS  = $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF)/cmu_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(HANDOFF)/cmu.gds $(HANDOFF)/cmu.lef $(HANDOFF)/cmu.v $(HANDOFF)/cmu.spef \
                $(HANDOFF)/cmu_ss.lib $(HANDOFF)/cmu_ff.lib $(HANDOFF_SDCS)

.PHONY: handoff handoff-views handoff-readback

handoff: handoff-views $(HANDOFF)/register_file.txt $(HANDOFF)/pinmap.txt handoff-readback

handoff-views: $(HANDOFF_VIEWS)

# ============================================================================
# Views
# ============================================================================

# The SRAM cells stay empty in the GDS, because the kit's SRAM has no layout.
$(HANDOFF)/cmu.gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cmu.v: $(BUILD)/final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.v $@

# The kit has one set of extraction rules, so one extraction serves SS and FF.
$(HANDOFF)/cmu.spef: $(BUILD)/final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.spef $@

$(HANDOFF)/cmu.lef: $(BUILD)/final.odb scripts/handoff_lef.py
	@mkdir -p $(HANDOFF)
	$(call stage,handoff_lef,$(PYTHON_EXE) $(SCRIPTS)/handoff_lef.py $(BUILD)/cmu.lef $@)

$(HANDOFF)/cmu_func_%.sdc: $(BUILD)/final.odb $(SDC_FUNC) scripts/handoff_sdc.tcl scripts/handoff_ports.tcl
	$(call stage,handoff_sdc_func_$*,VIEW_CORNER=$(corner_$*) HANDOFF_MODE=func HANDOFF_SOURCE_SDC=$(SDC_FUNC) \
	    HANDOFF=$(HANDOFF) $(OPENROAD) $(SCRIPTS)/handoff_sdc.tcl)

$(HANDOFF)/cmu_shift_%.sdc: $(BUILD)/final.odb $(SDC_SHIFT) scripts/handoff_sdc.tcl scripts/handoff_ports.tcl
	$(call stage,handoff_sdc_shift_$*,VIEW_CORNER=$(corner_$*) HANDOFF_MODE=shift HANDOFF_SOURCE_SDC=$(SDC_SHIFT) \
	    HANDOFF=$(HANDOFF) $(OPENROAD) $(SCRIPTS)/handoff_sdc.tcl)

# Functional mode only, one corner a session
$(HANDOFF)/cmu_%.lib: $(HANDOFF)/cmu_func_%.sdc $(BUILD)/final.odb scripts/handoff_liberty.tcl
	$(call stage,handoff_liberty_$*,VIEW_CORNER=$(corner_$*) HANDOFF_SDC=$< HANDOFF=$(HANDOFF) \
	    $(OPENROAD) $(SCRIPTS)/handoff_liberty.tcl)

# ============================================================================
# Register-file report
# ============================================================================

$(HANDOFF)/register_file.txt: $(BUILD)/final.odb $(SDC_FUNC) scripts/report_timing.tcl scripts/handoff_register_file.tcl
	@mkdir -p $(HANDOFF)/register_file
	$(call stage,handoff_register_file,HANDOFF=$(HANDOFF) $(OPENROAD) $(SCRIPTS)/handoff_register_file.tcl)

# ============================================================================
# Outline, pin map and supply straps, for the integration notes
# ============================================================================

$(HANDOFF)/pinmap.txt: $(BUILD)/final.odb scripts/handoff_pinmap.py
	@mkdir -p $(HANDOFF)
	$(call stage,handoff_pinmap,$(PYROAD) $(SCRIPTS)/handoff_pinmap.py $(BUILD)/final.odb $@)

# ============================================================================
# Read-back
# ============================================================================

# Every view is read back in a session of its own. Each check appends one
# PASS or FAIL line, a session that stops is a FAIL too, and the target fails
# on any FAIL or when a check left no line.
READBACK = $(HANDOFF)/readback.txt

handoff-readback: $(HANDOFF_VIEWS)
	@mkdir -p $(LOGS)
	@rm -f $(READBACK)
	@$(PIN) $(PYTHON_EXE) $(SCRIPTS)/handoff_readback.py $(HANDOFF) $(READBACK) $(BUILD)/final.def > $(LOGS)/readback_layout.log 2>&1 \
	    || echo "FAIL  layout: the read-back stopped (exit $$?), see $(LOGS)/readback_layout.log" >> $(READBACK)
	@HANDOFF=$(HANDOFF) READBACK=$(READBACK) $(STA) $(SCRIPTS)/handoff_readback_liberty.tcl > $(LOGS)/readback_liberty.log 2>&1 \
	    || echo "FAIL  liberty: the read-back stopped (exit $$?), see $(LOGS)/readback_liberty.log" >> $(READBACK)
	@for mode in func shift; do for corner in slow fast; do \
	    log=$(LOGS)/readback_$${mode}_$${corner}.log; \
	    HANDOFF=$(HANDOFF) READBACK=$(READBACK) HANDOFF_MODE=$$mode VIEW_CORNER=$$corner \
	        $(STA) $(SCRIPTS)/handoff_readback_timing.tcl > $$log 2>&1 \
	    || echo "FAIL  timing $$mode $$corner: the read-back stopped (exit $$?), see $$log" >> $(READBACK); \
	done; done
	@cat $(READBACK)
	@! grep -q '^FAIL' $(READBACK)
	@test $$(grep -c '^PASS' $(READBACK)) -eq 9 || { echo "FAIL  read-back: $$(grep -c '^PASS' $(READBACK)) of 9 checks passed"; exit 1; }
