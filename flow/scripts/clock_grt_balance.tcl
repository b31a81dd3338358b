# ----------------------------------------------------------------------------
# clock_grt_balance.tcl : clock latencies balanced on global-route parasitics
# ----------------------------------------------------------------------------

# The tree stage balances the clock on placement parasitics, which do not
# see the detours of the tree's upper nets through the channels. In run T10b
# the east half of the strip arrived up to 170 ps late after detailed
# routing, against a flat profile on placement parasitics, and a global route
# of the same placement showed the same slope (record T13). This stage routes
# the design globally and writes each register's latency on that route's
# parasitics (GRT_BALANCE_STEP = measure), then balances the tree once on
# those latencies in a session without the route (GRT_BALANCE_STEP = apply)
# and writes the database that the global route stage routes again.
set stage_input 6_cts
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set latency_file $::env(BUILD)/clock_latency_grt.txt

if {$::env(GRT_BALANCE_STEP) eq "measure"} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
    set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
    set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
    global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion

    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns
    set balance_parasitics -global_routing
    set balance_measure_only 1
    source $::env(SCRIPTS)/clock_balance.tcl
    write_latencies $balance_clock $latency_file
    puts "register latencies on global-route parasitics written to $latency_file"
} else {
    set balance_latency_file $latency_file
    set balance_raise_ps $::env(GRT_CLOCK_RAISE_PS)
    source $::env(SCRIPTS)/clock_balance.tcl

    check_placement -verbose
    global_connect
    check_supplies
    report_design_area
    write_db $::env(BUILD)/6_cts_balanced.odb
}
