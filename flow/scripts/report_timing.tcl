# ----------------------------------------------------------------------------
# report_timing.tcl : placed setup slack per unit and register file port
# ----------------------------------------------------------------------------

# The placed database by default, or the final one with its extracted
# parasitics and propagated clocks
set stage_input [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "5_dpl"}]
source $::env(SCRIPTS)/setup.tcl

if {$stage_input eq "final"} {
    # The extraction first: the port budgets count from the register
    # nearest the mean clock arrival that the constraints pick when they are
    # read, as sign-off picks it on its extracted wires
    set ::clock_tree_built 1
    read_spef $::env(BUILD)/final.spef
    read_constraints $::env(SDC_FUNC)
} else {
    read_constraints $::env(SDC_FUNC)
    estimate_parasitics -placement
}

set reports $::env(REPORTS)

# Unit of a pin or instance: the top instance without its generate index
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[string first / $name] < 0 && [string first . $name] < 0} {
        return ports
    }
    if {[string first . $name] < 0} {
        return top
    }
    return [lindex [split [lindex [split $name .] 0] \[] 0]
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

proc pin_of {path_end} {
    return [get_full_name [$path_end pin]]
}

# ============================================================================
# Summary
# ============================================================================

set summary [open $reports/timing_summary.txt w]
puts $summary "worst setup slack [ps [sta::worst_slack_cmd max]] ps"
puts $summary "total negative slack [ps [sta::total_negative_slack_cmd max]] ps"
puts $summary "setup violators [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"

# ============================================================================
# Worst path per unit
# ============================================================================

# Endpoints are taken in order of slack, so the first one seen of a unit is
# its worst.
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [pin_of $path_end]
    set unit [unit_of $pin]
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list [$path_end slack] $pin]
    }
}

puts $summary "\nworst setup slack per endpoint unit"
close [open $reports/timing_units.txt w]
dict for {unit entry} $worst {
    lassign $entry slack pin
    puts $summary [format "  %-22s %8s ps  %s" $unit [ps $slack] $pin]
    sta::redirect_file_append_begin $reports/timing_units.txt
    puts "==== $unit"
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
}

# ============================================================================
# Register file ports
# ============================================================================

# The split's broadcast registers feed every slice. A slice holds slot
# registers, its tail and slot offsets, and handoff registers, which load the
# write stage of their queue in the next cycle (through the home select for
# home). The write stage writes the SRAM a cycle later.
set broadcast [get_cells {u_split.bc_*}]
set slots     [get_cells {u_slice_home.g_slot*.g_store.contents* g_slice*.u_slice.g_neighbor.half_slot*}]
set tails     [get_cells {u_slice_home.tail* u_slice_home.occupancy* g_slice*.u_slice.tail* g_slice*.u_slice.occupancy*}]
set handoffs  [get_cells {u_slice_home.handoff_* g_slice*.u_slice.handoff_*}]
# Synthesis names the stage data flops after the SRAM wrapper port that they drive.
set stages    [get_cells {g_queue*.u_queue.written* g_queue*.u_queue.u_sram.write_data*}]
set writes    [get_pins {g_queue*.u_queue.u_sram.u_macro/wd_in* g_queue*.u_queue.u_sram.u_macro/we_in
                         g_queue*.u_queue.u_sram.u_macro/ce_in g_queue*.u_queue.u_sram.u_macro/addr_in*}]

proc group_slack {label from to} {
    upvar summary summary reports reports
    set path_ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {![llength $path_ends]} {
        error "register file group '$label' has no timed path"
    }
    set path_end [lindex $path_ends 0]
    puts $summary [format "  %-22s %8s ps  to %s" $label [ps [$path_end slack]] [pin_of $path_end]]
    sta::redirect_file_append_begin $reports/timing_register_file.txt
    puts "==== $label"
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
}

puts $summary "\nregister file worst setup slack per port group"
close [open $reports/timing_register_file.txt w]
group_slack "broadcast to slots"    $broadcast $slots
group_slack "broadcast to tails"    $broadcast $tails
group_slack "broadcast to handoff"  $broadcast $handoffs
group_slack "slots to handoff"      $slots $handoffs
group_slack "tails to handoff"      $tails $handoffs
group_slack "handoff to write stage" $handoffs $stages
group_slack "write stage to SRAM"  $stages $writes

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[unit_of [$inst getName]] in {u_slice_home g_slice}} {
        set master [$inst getMaster]
        set slice_area [expr {$slice_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts $summary [format "  cell area of the slices %.1f um2" $slice_area]
set report [open $reports/timing_register_file.txt a]
puts $report "==== cell area"
puts $report [format "slices %.1f um2" $slice_area]
close $report

# ============================================================================
# Cell mix
# ============================================================================

set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
    incr total
}
puts $summary "\ncells by threshold voltage"
dict for {flavour count} $counts {
    puts $summary [format "  %-4s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $summary
