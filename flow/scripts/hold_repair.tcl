# ----------------------------------------------------------------------------
# hold_repair.tcl : hold repair at both corners after the clock tree
# ----------------------------------------------------------------------------

# Setup repair runs in a session of its own with the slow corner alone,
# which took a fraction of the time that both corners took.
set stage_input  6_cts_setup
set stage_corners {slow fast}
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# ============================================================================
# Hold repair
# ============================================================================

# Hold is repaired with the scan enable free, so that the shift paths from
# each scan flop's QN to the next SI get their hold buffers too. The delay
# cells, which the general list bars, are allowed here.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

detailed_placement
check_placement -verbose
# Mirroring follows in a session of its own (mirror.tcl).

# ============================================================================
# Reports and save
# ============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(BUILD)/6_cts_placed.odb
