# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database
# ----------------------------------------------------------------------------

# Hold and setup are repaired on parasitics extracted from the routed wires,
# at both corners. Cells that the repair leaves as they were are locked while
# the new and resized ones are legalized, and only the nets whose pins
# changed are routed again.
# ECO_INPUT and ECO_OUTPUT name the round and ECO_STEP its kind: the clock
# stage (clock) takes 8_route into 9_clock, and the repair rounds (repair)
# take 9_clock into 9_eco and 9_eco into 9_eco2, each on the extraction of
# its input. Every round sizes the clock leaves for slew.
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

# Clock nets: repair_design leaves clock nets alone, and on T16s's routed
# database three clock buffer inputs exceeded the 320 ps slew limit at every
# corner (the SRAM feed of queue 9, BUFx12f over 289 um, 366 ps at SS; a
# BUFx16f repeater over 143 um to eight leaves, 325 ps), while leaf buffers
# already at BUFx24 left register clock pins up to 120 ps at TT (a leaf of
# 21 registers over 110 um). A clock net with a sink slower than
# ECO_CLOCK_NET_SLEW_PS at SS gets one more buffer of ECO_CLOCK_NET_BUFFER
# on that net: with one sink, half-way along the net; with more, at the
# middle of the sinks farther than half the farthest one, which move to it.
# A register clock pin slower than ECO_CLOCK_SLEW_PS behind a leaf already
# at BUFx24 splits that leaf: a second BUFx24 on the leaf's input net takes
# its far sinks in the same way. The old net's wires are
# taken up with those of the changed cells.
set clock_nets_rerouted {}
proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc sink_slew {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        error "ECO: no timing pin for [$iterm getName]"
    }
    set slew [get_property $pin slew_max]
    return [expr {$slew eq "" ? 0.0 : $slew}]
}
proc split_clock_net {net master tag clone} {
    global block clock_nets_rerouted
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    lassign [pin_location $driver] dx dy
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [pin_location $iterm] x y
        lappend sinks [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    if {![llength $sinks] || ($clone && [llength $sinks] == 1)} {
        return 0
    }
    set far [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]
    if {[llength $sinks] == 1} {
        lassign [lindex $sinks 0] - x y
        set moved [list [lindex $sinks 0 0]]
        set bx [expr {($x + $dx) / 2}]
        set by [expr {($y + $dy) / 2}]
    } else {
        set moved {}
        set sx 0
        set sy 0
        foreach sink $sinks {
            lassign $sink iterm x y d
            if {$d > $far / 2} {
                lappend moved $iterm
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
        }
        if {![llength $moved] || [llength $moved] == [llength $sinks]} {
            return 0
        }
        set bx [expr {$sx / [llength $moved]}]
        set by [expr {$sy / [llength $moved]}]
    }
    set name "eco_clkbuf_${tag}_[$net getId]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($bx)}] [expr {int($by)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    # A repeater hangs on the net itself; a clone of a leaf on its input net
    if {$clone} {
        set input [[[$driver getInst] findITerm A] getNet]
        [$inst findITerm A] connect $input
        lappend clock_nets_rerouted $input
    } else {
        [$inst findITerm A] connect $net
    }
    [$inst findITerm Y] connect $output
    lappend clock_nets_rerouted $net
    puts [format "ECO: %s (%s) at (%.1f, %.1f) takes %d of %d sinks of %s, farthest %.1f um" \
        $name $master [expr {$bx / 1000.0}] [expr {$by / 1000.0}] [llength $moved] [llength $sinks] [$net getName] [expr {$far / 1000.0}]]
    return 1
}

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

# The clock nets and leaves are split only in the clock stage (9_clock),
# since a net that changes in a session loses its extracted parasitics there:
# with the split in the first repair round (run T18) hold and setup were
# repaired against clocks without wire, and the routed result was worse
# (hold -22.1 ps, setup -71.4 ps against +2.9 and -51.8 ps in T17). The
# repair rounds that follow see the split tree on its own extraction.
if {$::env(ECO_STEP) eq "clock"} {
    set clock_buffers_added 0
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        }
    }
    foreach net $clock_nets {
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set worst [expr {max($worst, [sink_slew $iterm])}]
            }
        }
        if {$worst > $::env(ECO_CLOCK_NET_SLEW_PS)} {
            puts [format "ECO: clock net %s, worst sink slew %.1f ps at SS" [$net getName] $worst]
            incr clock_buffers_added [split_clock_net $net $::env(ECO_CLOCK_NET_BUFFER) net 0]
        }
    }
    set leaves {}
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW_PS)} {
            continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} {
            continue
        }
        set net [sta::sta_to_db_net [$pin net]]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUFx24_* [[[$driver getInst] getMaster] getName]] && $net ni $leaves} {
            lappend leaves $net
        }
    }
    foreach net $leaves {
        incr clock_buffers_added [split_clock_net $net [[[[$net getFirstOutput] getInst] getMaster] getName] leaf 1]
    }
    puts "ECO: $clock_buffers_added clock buffers added on [llength $clock_nets] clock nets"
}

if {$::env(ECO_STEP) eq "repair"} {
    # Slew, capacitance and hold with the scan enable free, as after the tree,
    # and hold with the delay cells
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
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
