# ----------------------------------------------------------------------------
# handoff_readback_timing.tcl : netlist, SPEF and standalone SDC in OpenSTA
# ----------------------------------------------------------------------------

set handoff $::env(HANDOFF)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(VIEW_CORNER)
set label   [dict get {slow ss fast ff} $corner]
set name    "timing $mode $label"

# A standalone file may differ from the flow's constraints only by the
# distance of the flow's reference register from the mean arrival.
set tolerance 5.0

set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib $libs {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

set faults {}

# Fill, decap and tap cells have no timing view, so only they may link as
# black boxes.
sta::redirect_string_begin
read_verilog $handoff/cmu.v
link_design cmu
set link_log [sta::redirect_string_end]
set black_boxes [lsort -unique [regexp -all -inline {module \S+ not found} $link_log]]
foreach entry $black_boxes {
    set master [lindex $entry 1]
    if {![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
        lappend faults "cell $master has no timing view"
    }
}
read_spef $handoff/cmu.spef

# ============================================================================
# Parasitics
# ============================================================================

# A driver without parasitics is allowed only where its net has no load: an
# input that no cell reads, or the dummy load cells of the clock tree.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation - unannotated listed partial]} {
    lappend faults "parasitic annotation report unparsed: [string range [string trim $annotation] 0 200]"
} else {
    if {[llength $listed] != $unannotated} {
        lappend faults "$unannotated unannotated drivers reported, [llength $listed] listed"
    }
    foreach driver $listed {
        if {[get_ports -quiet $driver] ne ""} {
            set found 1
            set net [get_nets -quiet $driver]
        } else {
            set pin [get_pins -quiet $driver]
            set found [expr {$pin ne ""}]
            set net [expr {$found ? [get_nets -quiet -of_objects $pin] : ""}]
        }
        # An unconnected pin gives the net NULL.
        set loads 0
        if {$net ni {"" NULL}} {
            foreach load [get_pins -quiet -of_objects $net] {
                if {[get_full_name $load] ne $driver} {
                    incr loads
                }
            }
        }
        if {!$found || $loads} {
            lappend faults "driver $driver has no parasitics"
        } else {
            incr unloaded
        }
    }
    if {$partial} {
        lappend faults "$partial drivers partially annotated"
    }
}

# ============================================================================
# Constraints
# ============================================================================

# The file must read without this flow: no unmatched name and no error.
sta::redirect_string_begin
set failed [catch {read_sdc $handoff/cmu_${mode}_${label}.sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    lappend faults "read_sdc failed: $message"
}
foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $log] {
    lappend faults "read_sdc: $line"
}

sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
    lappend faults "check_setup: [lindex [split $setup_log \n] 0] ([llength [split $setup_log \n]] lines)"
}

# ============================================================================
# Port slack against the flow's constraints
# ============================================================================

source $::env(SCRIPTS)/handoff_ports.tcl
set flow_file $handoff/work/ports_${mode}_${label}_flow.txt
set flow {}
if {[catch {open $flow_file} stream]} {
    lappend faults "no record of the flow's port slack ($flow_file)"
} else {
    foreach line [split [string trim [read $stream]] \n] {
        dict set flow [lindex $line 0] [lrange $line 1 end]
    }
    close $stream
}

# In shift the timer passes no edge through a clock gate whose SE is held at
# 1, so its registers stay untimed under the flow's constraints too. The
# standalone file must leave exactly as many endpoints untimed.
set unconstrained [unconstrained_endpoints]
if {![dict exists $flow unconstrained]} {
    lappend faults "the flow's record holds no count of unconstrained endpoints"
} elseif {$unconstrained != [lindex [dict get $flow unconstrained] 0]} {
    lappend faults "$unconstrained unconstrained endpoints, [lindex [dict get $flow unconstrained] 0] under the flow's constraints"
}

set worst_delta 0.0
set compared 0
foreach line [port_slacks] {
    set group [lindex $line 0]
    puts [format "%-10s standalone %8s %8s   flow %s" $group [lindex $line 1] [lindex $line 2] \
        [expr {[dict exists $flow $group] ? [dict get $flow $group] : "missing"}]]
    if {![dict exists $flow $group]} {
        lappend faults "$group is missing from the flow's record"
        continue
    }
    foreach check {setup hold} here [lrange $line 1 2] there [dict get $flow $group] {
        if {$here eq "none" || $there eq "none"} {
            if {$here ne $there} {
                lappend faults "$group $check: $here here, $there under the flow's constraints"
            }
            continue
        }
        set delta [expr {$here - $there}]
        incr compared
        if {abs($delta) > abs($worst_delta)} {
            set worst_delta $delta
        }
        if {abs($delta) > $tolerance} {
            lappend faults [format "%s %s: %.1f ps here, %.1f ps under the flow's constraints" $group $check $here $there]
        }
    }
}

set detail [format "%d physical-only masters unlinked, %s drivers without load or parasitics, %s unconstrained endpoints, %d port slacks compared with the flow's, tolerance %.1f ps, worst difference %+.1f ps" \
    [llength $black_boxes] $unloaded $unconstrained $compared $tolerance $worst_delta]
set result [format "%-4s  %-14s %s" [expr {[llength $faults] ? "FAIL" : "PASS"}] $name $detail]
foreach fault $faults {
    append result "\n      $fault"
}
set stream [open $::env(READBACK) a]
puts $stream $result
close $stream
puts $result
