# ----------------------------------------------------------------------------
# global_reroute.tcl : fresh global route of the repaired placement
# ----------------------------------------------------------------------------

# The incremental route after the repair keeps the detours that its passes
# found, and in run T10b it left -61.2 ns and a hold WNS of -196.0 ps where a
# fresh route of the same placement left -33.0 ns and -96.2 ps.
set stage_input 7_grt_repair
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# ============================================================================
# Global route
# ============================================================================

foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file $::env(REPORTS)/congestion_grt_final.rpt -verbose

# ============================================================================
# Reports and save
# ============================================================================

set_propagated_clock [all_clocks]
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
