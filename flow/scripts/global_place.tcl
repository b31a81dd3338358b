# ----------------------------------------------------------------------------
# global_place.tcl : global placement, scan chains and repair
# ----------------------------------------------------------------------------

set stage_input 3_pdn
source $::env(SCRIPTS)/setup.tcl

read_constraints $::env(SDC_FUNC)
check_constraints

# ============================================================================
# Placement
# ============================================================================

# Synthesis buffers are dropped, since they were sized without wires.
remove_buffers

# Padding of one site leaves room for the buffers that repair adds. The
# timing-driven passes, where enabled, only weight nets and keep none of their
# buffers.
set placement_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_args -timing_driven -keep_resize_below_overflow 0
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_args -routability_driven
}
global_placement {*}$placement_args

source $::env(SCRIPTS)/unit_regions.tcl
hold_unit_regions
global_placement {*}$placement_args
release_unit_regions

# ============================================================================
# Scan chains
# ============================================================================

source $::env(SCRIPTS)/scan_stitch.tcl

# ============================================================================
# Scan enable and reset trees
# ============================================================================

# The scan enable reaches about 7,000 pins and the synchronized core reset
# about 900 reset gates, both along the whole strip from the west end. Left
# to repair_design, each became a serial chain of repeaters with its loads
# hanging off it. The sinks are cut into columns of equal count along the
# strip, each column gets a driver at its centre, and repair_design then
# buffers only the trunk to the column drivers and the columns.
proc build_column_tree {net group prefix} {
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        lappend sinks [list $x $y $pin]
    }
    set sinks  [lsort -integer -index 0 $sinks]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set column 0
    for {set first 0} {$first < [llength $sinks]} {incr first $group} {
        set members [lrange $sinks $first [expr {$first + $group - 1}]]
        set sum_x 0
        set sum_y 0
        foreach sink $members {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        set count [llength $members]
        insert_buffer -buffer_cell $::env(SCAN_TREE_CELL) -net $net \
            -load_pins [lmap sink $members {lindex $sink 2}] \
            -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
            -buffer_name ${prefix}_buffer_$column -net_name ${prefix}_column_$column
        incr column
    }
    puts "[get_full_name $net]: [llength $sinks] sinks in $column columns"
}

build_column_tree [get_nets $::env(SCAN_ENABLE)] $::env(SCAN_TREE_GROUP) scan_enable

# Reset nets are found as nets that a flop drives into more sinks than
# RESET_TREE_MIN.
set reset_trees 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $::env(RESET_TREE_MIN)} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
        continue
    }
    build_column_tree [get_nets [$net getName]] $::env(RESET_TREE_GROUP) reset_tree_$reset_trees
    incr reset_trees
}

# Ports get buffers of their own, the scan enable's behind its trunk.
buffer_ports -inputs -outputs

# ============================================================================
# Repair
# ============================================================================

# Synthesis buffers were removed before placement, and the Liberty slew limit
# at SS (320 ps) passes x1 drivers of twenty loads. Repair aims well inside it.
estimate_parasitics -placement
# The functional constraints hold the scan enable constant, and repair skips
# a constant net, so the enable is released while the trees are buffered.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
source $::env(SCRIPTS)/long_wires.tcl
thin_long_wires

# Legal at the end of the stage, so that checks of keep-outs and taps hold
detailed_placement
check_placement
global_connect
check_supplies

# ============================================================================
# Reports and save
# ============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/4_gpl.odb
