# ----------------------------------------------------------------------------
# global_route.tcl : global routing and repair on its parasitics
# ----------------------------------------------------------------------------

# The input is 6_cts, or 6_cts_balanced when the clock was balanced on
# global-route parasitics first (clock_grt_balance.tcl, GRT_CLOCK_BALANCE).
set stage_input $::env(GRT_INPUT)
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# ============================================================================
# Global route
# ============================================================================

# The clock tree stage gives the trunk and spine nets a double-width rule.
# Where overflow is left after the passes, the router drops that rule from
# one net and runs every pass again (GRT-0273): in run T2d three such rounds
# took 30 minutes. With GRT_CLOCK_NDR = 0 the rule is taken off before
# routing, and the trunk is routed at the default width and spacing.
if {!$::env(GRT_CLOCK_NDR)} {
    set released 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr released
        }
    }
    puts "clock nets released from their non-default rule: $released"
}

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

# Slew, then setup on global-route parasitics, on the worst endpoints and
# with an iteration cap. In run T1 this repair, on a grid that overflowed at
# the bank entry, had not finished a pass after 32 minutes, so it is bounded
# and can be left out (GRT_REPAIR = 0).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

if {$::env(GRT_REPAIR)} {
    set start [clock seconds]
    # The router's incremental updates inside repair_design take the options
    # given here: without them they run 50 congestion passes and stop with
    # GRT-0232 on any overflow left, as in run T20's first try (overflow 27
    # on the first route) and probe X4.
    global_route -start_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
    source $::env(SCRIPTS)/long_wires.tcl
    thin_long_wires
    repair_timing -setup -repair_tns $::env(GRT_REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES) \
        -skip_gate_cloning -skip_last_gasp -skip_buffer_removal -max_iterations $::env(GRT_REPAIR_ITERATIONS)
    detailed_placement
    # Without these options the incremental route runs 50 congestion passes
    # and stops with an error on any overflow left, which kept T9's running
    # for over an hour and ended T10's with GRT-0232.
    global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
        -congestion_report_file $::env(REPORTS)/congestion_grt_repair.rpt
    puts "repair on global-route parasitics took [expr {[clock seconds] - $start}] s"
}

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

# With the repair, the route is made again in a session of its own
# (global_reroute.tcl), which reads this database.
if {$::env(GRT_REPAIR)} {
    write_db $::env(BUILD)/7_grt_repair.odb
} else {
    write_global_route_segments $::env(REPORTS)/route_segments.txt
    write_guides $::env(BUILD)/7_grt.guide
    write_db $::env(BUILD)/7_grt.odb
}
