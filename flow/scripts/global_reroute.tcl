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

# Clock arrival along the strip on this route's parasitics, in 40 um bins of
# x, at the slow corner: the routed tree's east-west slope shows here first.
proc clock_profile {clock file} {
    set bins [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        set time [expr {1e12 * [lindex [dict values $corners] 0]}]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set bin [expr {int($x / 1000.0 / 40.0)}]
        dict lappend bins $bin $time
    }
    set out [open $file w]
    puts $out [format "%-10s %6s %8s %8s %8s" "x (um)" "count" "mean" "least" "largest"]
    set all {}
    foreach bin [lsort -integer [dict keys $bins]] {
        set values [dict get $bins $bin]
        lappend all {*}$values
        puts $out [format "%3d to %3d %6d %8.1f %8.1f %8.1f" [expr {40 * $bin}] [expr {40 * $bin + 40}] \
            [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts $out [format "%-10s %6d %8.1f %8.1f %8.1f" "all" [llength $all] \
        [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    close $out
    puts "clock profile of $clock written to $file"
}
clock_profile clk_core $::env(REPORTS)/clock_profile_grt.txt

write_global_route_segments $::env(REPORTS)/route_segments.txt
write_guides $::env(BUILD)/7_grt.guide
write_db $::env(BUILD)/7_grt.odb
