# ----------------------------------------------------------------------------
# ir_power.tcl : vectorless power of every instance
# ----------------------------------------------------------------------------

set stage_input $::env(IR_DB)
source $::env(SCRIPTS)/setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# ============================================================================
# Power per instance
# ============================================================================

# Slow corner, input activity 0.1. Only the shape of this load is used: the
# IR estimate scales it to sign-off's totals.
set_power_activity -input -activity 0.1

set scene [sta::cmd_scene]
set table [open $::env(REPORTS)/ir_power.tsv w]
set count 0
set total 0.0
foreach inst [get_cells *] {
    set watts [lindex [sta::instance_power $inst $scene] 3]
    puts $table "[get_full_name $inst]\t[get_property $inst ref_name]\t$watts"
    set total [expr {$total + $watts}]
    incr count
}
close $table

if {$count == 0} {
    error "no instance in $::env(IR_DB)"
}
puts [format "vectorless power of %d instances: %.2f mW" $count [expr {$total * 1e3}]]
