# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay, skew and port register arrivals
# ----------------------------------------------------------------------------

# One corner a session, so that each corner's latency is its own.
set corner $::env(VIEW_CORNER)
set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib $libs {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

read_db $::env(CLOCK_DB)
set spef [file rootname $::env(CLOCK_DB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ============================================================================
# Register latencies
# ============================================================================

# The latencies are those that the port budgets count from, midway between
# the early and late arrival of each register's active edge.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk_core]} {
    error "no clk_core register latencies"
}
# The SRAMs' clock pins count as registers in OpenSTA, but their clocks come
# early on purpose (sram_clock.tcl), so they are reported apart and left out
# of the mean and skew, as sign-off leaves them out of its mean.
set arrival {}
set sram_arrival {}
dict for {pin corners} [dict get $latencies clk_core] {
    set time [expr {1e12 * [lindex [dict values $corners] 0]}]
    if {[get_property [$pin instance] ref_name] eq $::env(SRAM_MASTER)} {
        dict set sram_arrival [get_full_name $pin] $time
    } else {
        dict set arrival [get_full_name $pin] $time
    }
}
set values [dict values $arrival]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set report [open $::env(REPORTS)/clock_$corner.txt w]
puts $report "clk_core at the $corner corner, [file tail $::env(CLOCK_DB)]"
puts $report [format "  %-28s %8d" "registers" [llength $values]]
puts $report [format "  %-28s %8.1f ps" "insertion delay, mean" $mean]
puts $report [format "  %-28s %8.1f ps" "insertion delay, least" [tcl::mathfunc::min {*}$values]]
puts $report [format "  %-28s %8.1f ps" "insertion delay, largest" [tcl::mathfunc::max {*}$values]]
puts $report [format "  %-28s %8.1f ps" "skew" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
if {[dict size $sram_arrival] == 0} {
    error "no SRAM clock pins found among the clk_core sinks"
}
set sram_values [dict values $sram_arrival]
puts $report [format "  %-28s %8d" "SRAM clock pins" [llength $sram_values]]
puts $report [format "  %-28s %8.1f ps" "SRAM clock, least" [tcl::mathfunc::min {*}$sram_values]]
puts $report [format "  %-28s %8.1f ps" "SRAM clock, largest" [tcl::mathfunc::max {*}$sram_values]]

# ============================================================================
# Port registers
# ============================================================================

# Registers that take an input port or drive an output port, against the mean
puts $report "\nport registers against the mean (ps)"
puts $report [format "  %-16s %6s %8s %8s" "ports" "count" "earliest" "latest"]
foreach group {atom_valid atom_data* atom_ready crd0_* crd1_* pkt0_* pkt1_*} {
    set registers {}
    foreach port [get_ports $group] {
        if {[get_property $port direction] eq "input"} {
            set ends [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1]
            set side endpoint
        } else {
            set ends [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 1]
            set side startpoint
        }
        foreach end $ends {
            set pin [get_property $end $side]
            lappend registers "[get_full_name [$pin instance]]/CLK"
        }
    }
    set offsets {}
    foreach register [lsort -unique $registers] {
        if {[dict exists $arrival $register]} {
            lappend offsets [expr {[dict get $arrival $register] - $mean}]
        }
    }
    if {$offsets eq ""} {
        error "no registers found on $group"
    }
    puts $report [format "  %-16s %6d %8.1f %8.1f" $group [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
close $report
