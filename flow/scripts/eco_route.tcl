# ----------------------------------------------------------------------------
# eco_route.tcl : legalization and route of an ECO's changes, sourced by
# eco_trim.tcl (the same steps as the end of eco.tcl)
# ----------------------------------------------------------------------------

# Expects block, masters (instance name to master before the changes),
# clock_nets_rerouted, stage_output and the global route's incremental mode
# started.

# ============================================================================
# Legalization of what changed
# ============================================================================

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
puts "ECO: [llength $changed] new or resized cells"

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && [dict exists $masters [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# The wires of every net on a changed cell are taken up and routed again.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![info exists done([$net getName])]} {
            set done([$net getName]) 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
}
foreach net $clock_nets_rerouted {
    if {![info exists done([$net getName])]} {
        set done([$net getName]) 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "ECO: $rerouted nets routed again"

global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file $::env(REPORTS)/congestion_eco.rpt

# The router can stop with DRT-1231 on a pin that lost its access points
# beside the new cells, on a net that the ECO did not touch (run T14: pin
# u_drain.margin[68]$_DFF_P_/SE in the third pass). The pins that it names
# are read from this stage's log, their nets' wires are taken up too, and
# the route starts again, at most ECO_ROUTE_TRIES times in all.
proc access_failures {log} {
    set in [open $log r]
    set text [read $in]
    close $in
    set pins {}
    foreach {- pin} [regexp -all -inline {DRT-1231\]\s+Pin (\S+) does not have access point} $text] {
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}

proc take_up_pin_net {pin} {
    global block
    set cut [string last / $pin]
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$cut < 0 || $inst eq "NULL"} {
        error "ECO: DRT-1231 names $pin, which is no instance pin of the block"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: DRT-1231 names $pin, which has no net"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    return [$net getName]
}

set_thread_count $::env(NUM_THREADS)
set stage_log $::env(LOGS)/$stage_output.log
set handled {}
for {set try 1} {1} {incr try} {
    set failed [catch {
        detailed_route \
            -output_drc $::env(REPORTS)/route_drc_$stage_output.rpt \
            -droute_end_iter $::env(DRT_END_ITER) \
            -verbose 1
    } message]
    if {!$failed} {
        puts "ECO: detailed route ended in attempt $try"
        break
    }
    set pins {}
    foreach pin [access_failures $stage_log] {
        if {$pin ni $handled} {
            lappend pins $pin
        }
    }
    if {![llength $pins] || $try >= $::env(ECO_ROUTE_TRIES)} {
        error "ECO: detailed route attempt $try failed ($message); pins without access point not yet handled: [llength $pins]"
    }
    foreach pin $pins {
        lappend handled $pin
        puts "ECO: attempt $try stopped at $pin without access point; wires of net [take_up_pin_net $pin] taken up"
    }
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# ============================================================================
# Reports and save
# ============================================================================

# Timing after the ECO is reported by the final stage, on a new extraction.
report_design_area

write_db $::env(BUILD)/$stage_output.odb
