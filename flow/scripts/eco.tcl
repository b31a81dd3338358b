# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database
# ----------------------------------------------------------------------------

# Hold and setup are repaired on parasitics extracted from the routed wires,
# at both corners. Cells that the repair leaves as they were are locked while
# the new and resized ones are legalized, and only the nets whose pins
# changed are routed again.
# ECO_INPUT and ECO_OUTPUT name the round and ECO_STEP its kind: a clock
# stage (clock, eco_clock.tcl) or a repair round (repair), each on the
# extraction of its input (the Makefile gives the chain). Every round sizes
# the clock leaves for slew.
set stage_input  $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set stage_corners {slow fast}
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

# Extracted in a session of their own, which leaves the router's patches on
# the wires of this one
read_spef -corner slow $::env(BUILD)/$stage_input.spef
read_spef -corner fast $::env(BUILD)/$stage_input.spef

proc eco_report {label} {
    puts "== ECO $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

eco_report "before, extracted at both corners"

# ============================================================================
# Repair
# ============================================================================

# The masters before repair, so that changed and new cells can be told apart
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
# Incremental updates inside the repairs take these options (run T20's first
# try stopped with GRT-0232 inside repair_design without them).
global_route -start_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion

set clock_nets_rerouted {}

# Clock slew: the tree's leaf buffers (BUFx8, about 22 registers each) over
# the queue and drain columns gave 92 register clock pins over 60 ps at SS on
# placement parasitics in run T16, and T14r's sign-off found 64 over the
# 60 ps limit at TT. Every buffer that drives a clock pin slower than
# ECO_CLOCK_SLEW_PS at SS on the extracted wires takes the next stronger
# size of its family; clock gates are listed, not changed.
set stronger {BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx12f
              BUFx8 BUFx12f BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}
proc clock_pins_over {limit} {
    set over {}
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            lappend over $pin
        }
    }
    return $over
}
set clock_slew_limit $::env(ECO_CLOCK_SLEW_PS)
set over [clock_pins_over $clock_slew_limit]
puts "ECO: [llength $over] register clock pins over $clock_slew_limit ps of slew at SS before"
# Up to three rounds, since one size step may not be enough
for {set round 1} {$round <= 3 && [llength $over]} {incr round} {
set drivers [dict create]
foreach pin $over {
    set driver [[sta::sta_to_db_net [$pin net]] getFirstOutput]
    if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]
    }
}
set upsized 0
dict for {name master} $drivers {
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master - size flavour] || ![dict exists $stronger $size]} {
        puts "ECO: clock driver $name ($master) left as it is"
        continue
    }
    replace_cell $name [dict get $stronger $size]_$flavour
    incr upsized
}
set over [clock_pins_over $clock_slew_limit]
puts "ECO: round $round, $upsized clock buffers upsized; [llength $over] register clock pins over $clock_slew_limit ps after"
}

# The clock stage (ECO_STEP clock) splits clock nets and leaves and delays
# the clocks of chosen capture registers (eco_clock.tcl).
if {$::env(ECO_STEP) eq "clock"} {
    source $::env(SCRIPTS)/eco_clock.tcl
}

# Hold in both modes: the functional constraints load the packet and credit
# ports with 10 fF and the shift constraints every port with 5 fF, and the
# lighter load brings an input's edge earlier (run T20c: hold in shift at FF
# -6.1 ps from crd1_dest[1], met in func). Hold is repaired with each port at
# the lighter of its two loads, read from the set_load lines of each mode's
# constraints (a port that a mode does not load counts 0 fF there).
proc port_loads {sdc} {
    set loads [dict create]
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    foreach line [split $text \n] {
        if {![regexp {^\s*set_load\s+(.*)$} $line - rest]} {
            continue
        }
        if {![regexp {^([0-9.]+)\s+(\[.*\])\s*$} $rest - value objects]} {
            error "$sdc: set_load line not understood: $line"
        }
        foreach port [uplevel #0 [list subst $objects]] {
            dict set loads [get_full_name $port] $value
        }
    }
    if {![dict size $loads]} {
        error "$sdc: no set_load line found"
    }
    return $loads
}

if {$::env(ECO_STEP) eq "repair"} {
    # Slew, capacitance and hold with the scan enable free, as after the tree,
    # and hold with the delay cells
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    set func_loads [port_loads $::env(SDC_FUNC)]
    set shift_loads [port_loads $::env(SDC_SHIFT)]
    set lighter {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set func [expr {[dict exists $func_loads $name] ? [dict get $func_loads $name] : 0.0}]
        set shift [expr {[dict exists $shift_loads $name] ? [dict get $shift_loads $name] : 0.0}]
        if {$shift < $func} {
            set_load $shift $port
            lappend lighter $port $func
        }
    }
    puts "ECO: hold repaired with the shift mode's lighter load at [expr {[llength $lighter] / 2}] ports"
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
    foreach {port func} $lighter {
        set_load $func $port
    }
    set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

    # Setup by sizing, threshold and pin swaps only, so that the routed nets keep
    # their shape
    if {$::env(ECO_SETUP_PASSES) > 0} {
        repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp \
            -repair_tns $::env(ECO_REPAIR_TNS_PCT) -max_passes $::env(ECO_SETUP_PASSES)
    }
}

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
