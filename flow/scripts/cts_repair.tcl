# ----------------------------------------------------------------------------
# cts_repair.tcl : setup repair on the built clock tree
# ----------------------------------------------------------------------------

# The slow corner alone, in a session of its own.
set stage_input 6_scan
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_worst_slack -max
report_tns

# ============================================================================
# Repair
# ============================================================================

# Sizing, pin swaps and buffering on the worst paths. Gate cloning and the
# last-gasp pass are left out: on the propagated tree they took most of the
# time of a pass at this size. The iteration cap bounds the stage's time.
# Buffer removal is left out too: it took the repeaters off long broadcast
# and scan nets and left a slew of 2 ns at a scan input.
if {$::env(CTS_REPAIR_TNS_PCT) > 0} {
    set start [clock seconds]
    repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES) \
        -skip_gate_cloning -skip_last_gasp -skip_buffer_removal -max_iterations $::env(CTS_REPAIR_ITERATIONS)
    puts "setup repair on the tree took [expr {[clock seconds] - $start}] s"
}

# Slew and capacitance after the repair, with the scan enable free so that
# the shift nets are judged too
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
source $::env(SCRIPTS)/long_wires.tcl
thin_long_wires

detailed_placement
check_placement -verbose
# Mirroring follows in a session of its own (mirror.tcl).

# ============================================================================
# Reports and save
# ============================================================================

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/6_cts_setup_placed.odb
