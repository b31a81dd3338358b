# ----------------------------------------------------------------------------
# global_route.tcl : global routing, repair on routed parasitics
# ----------------------------------------------------------------------------

set stage_input 6_cts
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# ============================================================================
# Global route
# ============================================================================

# M2 carries the pin access of every row, so it keeps the largest reserve.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# Overflow left after the congestion iterations is reported, not fatal, so
# that the density map shows where it stands and detailed routing judges it.
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file $::env(REPORTS)/congestion_grt.rpt -verbose

# ============================================================================
# Repair
# ============================================================================

# Slew and timing are repaired in the ECO stage on extracted parasitics. In
# run T1 repair_design here, on global-route parasitics, routed every new
# repeater's net again on the congested grid and had not finished the first
# of 112,871 nets' checks after 32 minutes.
set_propagated_clock [all_clocks]

check_placement -verbose
global_connect
check_supplies

# ============================================================================
# Reports and save
# ============================================================================

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

write_global_route_segments $::env(REPORTS)/route_segments.txt
write_guides $::env(BUILD)/7_grt.guide
write_db $::env(BUILD)/7_grt.odb
