# ----------------------------------------------------------------------------
# eco_clkfix.tcl : clock fix on the last repair round's routed database
# ----------------------------------------------------------------------------

# Two changes at the leaves of the routed tree where sign-off's clock checks
# are missed, each checked against the slack that the registers have: the
# first is planned on the extracted wires before any net changes, and the
# second is timed in the session after its change, which leaves the
# extracted wires of every other net in place. No cell is resized and no
# repair follows, so that the paths that met keep their wires.
#  1. A register clock pin slower than ECO_FIX_SLEW_PS at SS moves to the
#     leaf (a buffer's, behind the same clock gate or none) of a register
#     within ECO_FIX_RADIUS_UM whose clock pin is at most
#     ECO_FIX_TARGET_SLEW_PS and whose clock comes earlier at both corners,
#     if the pin's paths keep the margin and ECO_FIX_CRPR_PS besides; else
#     the slow pins of a net within ECO_FIX_RADIUS_UM of each other get an
#     ECO_FIX_BUFFER at their middle on their own net, counted as
#     ECO_FIX_BUFFER_PS. Run T21a: the clones that the clock stage made of
#     leaves 88 and 62 stood between sinks up to 110 um apart, on wire that
#     the ECO's incremental route had laid on M2 (120 um under the clone
#     ahead of queue 6's level[3]), and left g_queue[6].u_queue.level[3] at
#     97.7 ps and three registers of queue 7 at 78 ps at TT. Moving such a
#     pin to any neighbouring leaf was tried first (run T23): a move changes
#     the clock path that the pin shares with the registers it talks to, and
#     one whose latency moved +4.2 ps at SS and -12.1 ps at FF cost 28 ps of
#     hold at FF (-5.0 ps) with the reconvergence credit that it lost; a
#     buffer on the pin's own net keeps that shared path.
#  2. Port registers (registers on a path from an input other than the scan
#     enable, or to an output) more than ECO_PORT_PULL_PS ahead of the mean
#     clock arrival at SS: their leaf gets an ECO_PORT_DELAY_BUFFER ahead of
#     its driver, kept if every register of the leaf keeps ECO_PORT_KEEP_PS
#     of setup and hold slack in the session's timing. Run T21a: twelve
#     registers of the register port and the reset synchronizers on leaf 17
#     were 46.0 to 47.7 ps ahead of the mean at SS after the clock stage's
#     delays had moved the mean 6.3 ps later.
# A register goes behind a buffer of rule 1 only if each of its paths keeps
# ECO_SKEW_MARGIN_PS of setup out and hold in after ECO_FIX_BUFFER_PS at
# both corners (the least slack of both corners is read). Run T21b's trim,
# which added leaf clones on the tree's inner nets, moved the drain's port
# registers and cost setup; this stage adds no load to any net above a leaf.
set stage_input  $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set stage_corners {slow fast}
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

read_spef -corner slow $::env(BUILD)/$stage_input.spef
read_spef -corner fast $::env(BUILD)/$stage_input.spef

puts "== ECO before, extracted at both corners"
report_worst_slack -max
report_worst_slack -min
report_tns

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set margin $::env(ECO_SKEW_MARGIN_PS)

# ============================================================================
# Helpers
# ============================================================================

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock gate above a clock net, or "none" up to the clock port
proc gate_of {net} {
    for {set level 0} {$level < 64} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "ECO: clock cell [$inst getName] has no input A"
        }
        set net [$input getNet]
    }
    error "ECO: no clock root above [$net getName]"
}

# {setup_out hold_out setup_in hold_in} of a register in ps, the least over
# both corners; a side without a constrained path reads 1e9.
proc register_slacks {inst} {
    set found [dict create setup_out 1e9 hold_out 1e9 setup_in 1e9 hold_in 1e9]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "ECO: no timing pin for [$iterm getName]"
        }
        set side [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        foreach {kind property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {$slack eq "" || [string is double -strict $slack] == 0 || $slack == Inf} {
                continue
            }
            if {$slack < [dict get $found ${kind}_$side]} {
                dict set found ${kind}_$side $slack
            }
        }
    }
    return $found
}

proc inst_of {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

# ============================================================================
# Register clock pins: net, place, arrival and slew at SS
# ============================================================================

set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq $::env(SRAM_MASTER)} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set slew [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    if {$slew eq "" || $arrival eq ""} {
        continue
    }
    lassign [pin_location $iterm] x y
    lappend sinks [list $iterm $net $x $y $arrival $slew [get_full_name $pin] [get_full_name [$pin instance]]]
}
puts "ECO: [llength $sinks] register clock pins"

# Port registers, as the port budgets count them
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne $::env(SCAN_ENABLE)} {
        lappend data_inputs $port
    }
}
set port_cells [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
}

# Each register's clock latency at each corner, midway between early and
# late, as the port budgets count it
set latencies [::clock_arrival::latencies $::env(SRAM_MASTER)]
set latency [dict create]
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        dict for {corner seconds} $corners {
            dict set latency [get_full_name $pin] $corner [expr {1e12 * $seconds}]
        }
    }
}

# Whether a register's paths keep the margin when its clock moves by
# {slow fast} ps
proc can_move {inst deltas {allowance 0}} {
    global margin
    set slacks [register_slacks $inst]
    foreach delta $deltas {
        if {$delta >= 0} {
            set need [list setup_out hold_in]
        } else {
            set need [list setup_in hold_out]
        }
        foreach kind $need {
            if {[dict get $slacks $kind] < abs($delta) + $margin + $allowance} {
                return [list 0 [format "%s %.1f ps against a move of %+.1f ps" $kind [dict get $slacks $kind] $delta]]
            }
        }
    }
    return [list 1 [join [lmap {k v} $slacks {format "%s %.1f" $k $v}] ", "]]
}

# ============================================================================
# Plan 1: slow clock pins to a neighbouring leaf or behind a buffer
# ============================================================================

# Slow pins of one net within ECO_FIX_RADIUS_UM of the first pin of a
# cluster share its buffer.
set dbu [[$block getTech] getDbUnitsPerMicron]
set radius [expr {$::env(ECO_FIX_RADIUS_UM) * $dbu}]
set fixed $::env(ECO_FIX_BUFFER_PS)
set splits [dict create]
set moves {}
set gates [dict create]
foreach sink $sinks {
    lassign $sink iterm net x y arrival slew name cell
    if {$slew <= $::env(ECO_FIX_SLEW_PS)} {
        continue
    }
    set inst [$iterm getInst]
    if {[dict exists $port_cells $cell]} {
        puts [format "ECO: %s at %.1f ps is a port register; left" $name $slew]
        continue
    }
    # A neighbouring leaf, if the pin's clock would come earlier there at both
    # corners and its paths keep the margin and ECO_FIX_CRPR_PS besides
    # The nearest register of each buffer's leaf behind the same gate within
    # the radius stands for the clock that the pin would get there.
    set nearest [dict create]
    foreach other $sinks {
        lassign $other oterm onet ox oy oarrival oslew oname ocell
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$onet eq $net || $distance > $radius} {
            continue
        }
        set key [$onet getName]
        if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 0]} {
            dict set nearest $key [list $distance $onet $oslew $oname]
        }
    }
    set best {}
    dict for {key entry} $nearest {
        lassign $entry distance onet oslew oname
        if {$oslew > $::env(ECO_FIX_TARGET_SLEW_PS)} {
            continue
        }
        if {![string match BUF* [[[[$onet getFirstOutput] getInst] getMaster] getName]]} {
            continue
        }
        foreach leaf [list $net $onet] {
            if {![dict exists $gates [$leaf getName]]} {
                dict set gates [$leaf getName] [gate_of $leaf]
            }
        }
        if {[dict get $gates $key] ne [dict get $gates [$net getName]]} {
            continue
        }
        set deltas [lmap corner {slow fast} {
            expr {[dict get $latency $oname $corner] - [dict get $latency $name $corner]}
        }]
        if {[lindex $deltas 0] >= 0 || [lindex $deltas 1] >= 0} {
            continue
        }
        if {![llength $best] || abs([lindex $deltas 0]) < abs([lindex $best 1 0])} {
            set best [list $onet $deltas $oname $oslew]
        }
    }
    if {[llength $best]} {
        lassign $best onet deltas oname oslew
        lassign [can_move $inst $deltas $::env(ECO_FIX_CRPR_PS)] ok reason
        if {$ok} {
            puts [format "ECO: %s at %.1f ps moves from %s to %s (beside %s, %.1f ps there), clock %+.1f ps at SS, %+.1f ps at FF; %s" \
                $name $slew [$net getName] [$onet getName] $oname $oslew {*}$deltas $reason]
            lappend moves [list $iterm $net $onet]
            continue
        }
        puts [format "ECO: %s at %.1f ps: not to %s, %s" $name $slew [$onet getName] $reason]
    }
    lassign [can_move $inst [list $fixed $fixed]] ok reason
    if {!$ok} {
        puts [format "ECO: %s at %.1f ps: %s; left" $name $slew $reason]
        continue
    }
    set key ""
    dict for {other members} $splits {
        if {[lindex $other 0] ne [$net getName]} {
            continue
        }
        lassign [pin_location [lindex $members 0]] fx fy
        if {abs($fx - $x) + abs($fy - $y) <= $radius} {
            set key $other
            break
        }
    }
    if {$key eq ""} {
        set key [list [$net getName] [dict size $splits]]
    }
    dict lappend splits $key $iterm
    puts [format "ECO: %s at %.1f ps goes behind a buffer on %s; %s" $name $slew [$net getName] $reason]
}

# ============================================================================
# Plan 2: early port registers, a delay ahead of their leaf
# ============================================================================

set offsets [dict create]
foreach corner {slow fast} {
    set total 0.0
    set count 0
    dict for {pin corners} [dict get $latencies clk_core] {
        set total [expr {$total + [dict get $corners $corner]}]
        incr count
    }
    set mean [expr {$total / $count}]
    puts [format "ECO: mean clock arrival of %d clk_core registers at %s %.1f ps" $count $corner [expr {1e12 * $mean}]]
    dict for {pin corners} [dict get $latencies clk_core] {
        set cell [get_full_name [$pin instance]]
        if {[dict exists $port_cells $cell]} {
            dict set offsets $cell $corner [expr {1e12 * ([dict get $corners $corner] - $mean)}]
        }
    }
}

set groups [dict create]
dict for {cell corners} $offsets {
    set early [dict get $corners slow]
    if {$early >= -$::env(ECO_PORT_PULL_PS)} {
        continue
    }
    set inst [inst_of $cell]
    set net [[$inst findITerm CLK] getNet]
    puts [format "ECO: port register %s %.1f ps early at SS (%.1f at FF), on %s" \
        $cell $early [dict get $corners fast] [$net getName]]
    dict set groups [$net getName] 1
}

if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
    puts "ECO: plan only, nothing changed"
    exit
}

# ============================================================================
# Changes
# ============================================================================

remove_fillers
# The incremental global route puts a rerouted leaf on the signal layers: in
# the first try of run T23 it laid leaf 17 (77 um on M4 in the fourth
# round's route) on M2 (71 um), which took its far registers from 56.3 to
# 69.4 ps of slew at TT, and the clones of the clock stage had gone the same
# way (120 um of M2 under the one ahead of queue 6's level[3]). Raising the
# signal range to the clock's for this route (set_routing_layers) made the
# detailed router stop with DRT-0255 in its first pass in the second and
# fourth tries. So no leaf with far registers is routed again here: the
# port delay goes ahead of the leaf's driver, and the slow pins' nets are
# clones whose long wire the router keeps on the upper layers.
global_route -start_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
set clock_nets_rerouted {}

foreach move $moves {
    lassign $move iterm net onet
    $iterm disconnect
    $iterm connect $onet
    foreach changed [list $net $onet] {
        if {$changed ni $clock_nets_rerouted} {
            lappend clock_nets_rerouted $changed
        }
    }
}

# A buffer on net name, at the middle of the given sinks, which move to it
proc buffer_sinks {name iterms master_name tag} {
    global block clock_nets_rerouted
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set net [$block findNet $name]
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set base "${tag}_[$net getId]"
    set suffix ""
    for {set n 1} {[$block findInst $base$suffix] ne "NULL"} {incr n} {
        set suffix "_$n"
    }
    set buffer [odb::dbInst_create $block $master $base$suffix]
    $buffer setLocation [expr {int($sx / [llength $iterms])}] [expr {int($sy / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "$base${suffix}_net"]
    $output setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    if {$net ni $clock_nets_rerouted} {
        lappend clock_nets_rerouted $net
    }
    puts "ECO: [$buffer getName] ($master_name) on $name takes [llength $iterms] sinks"
}

dict for {key iterms} $splits {
    buffer_sinks [lindex $key 0] $iterms $::env(ECO_FIX_BUFFER) eco_clkfix
}
# A buffer ahead of the driver of each leaf with early port registers. The
# leaf's own wire is not touched, and the nets that change are the short
# one between the leaf's driver and the cell ahead of it and the new one,
# so the session's timing holds the change to about a ps: every register
# of the leaf must keep ECO_PORT_KEEP_PS of setup and hold slack (or what
# it had, if less), else the buffer is taken out again.
proc leaf_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}
proc worst_slacks {insts} {
    set found {}
    foreach inst $insts {
        set slacks [register_slacks $inst]
        lappend found [tcl::mathfunc::min [dict get $slacks setup_out] [dict get $slacks setup_in]] \
            [tcl::mathfunc::min [dict get $slacks hold_out] [dict get $slacks hold_in]]
    }
    return $found
}
set delay_master [[ord::get_db] findMaster $::env(ECO_PORT_DELAY_BUFFER)]
if {$delay_master eq "NULL"} {
    error "ECO: no master $::env(ECO_PORT_DELAY_BUFFER)"
}
set port_delays 0
foreach name [dict keys $groups] {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    set feed [$input getNet]
    set registers [leaf_registers $net]
    set before [worst_slacks $registers]
    set buffer [odb::dbInst_create $block $delay_master "eco_clkport_[$net getId]"]
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "eco_clkport_[$net getId]_net"]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    set after [worst_slacks $registers]
    set worst_setup 1e9
    set worst_hold 1e9
    set keep 1
    foreach {setup0 hold0} $before {setup1 hold1} $after inst $registers {
        set worst_setup [tcl::mathfunc::min $worst_setup $setup1]
        set worst_hold [tcl::mathfunc::min $worst_hold $hold1]
        if {$setup1 < min($setup0, $::env(ECO_PORT_KEEP_PS)) || $hold1 < min($hold0, $::env(ECO_PORT_KEEP_PS))} {
            puts [format "ECO: behind %s, %s would keep %.1f ps of setup (%.1f) and %.1f ps of hold (%.1f)" \
                [$buffer getName] [$inst getName] $setup1 $setup0 $hold1 $hold0]
            set keep 0
        }
    }
    if {!$keep} {
        $input disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $input connect $feed
        puts "ECO: no port delay ahead of $name"
        continue
    }
    lappend clock_nets_rerouted $feed
    incr port_delays
    set names {}
    foreach inst $registers {
        dict set names "[string map {\\ {}} [$inst getName]]/CLK" 1
    }
    set shifts {}
    dict for {pin corners} [dict get [::clock_arrival::latencies $::env(SRAM_MASTER)] clk_core] {
        set name [get_full_name $pin]
        if {[dict exists $names $name] && [dict exists $latency $name]} {
            foreach corner {slow fast} {
                dict lappend shifts $corner [expr {1e12 * [dict get $corners $corner] - [dict get $latency $name $corner]}]
            }
        }
    }
    puts [format "ECO: %s (%s) ahead of %s: its %d registers %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF; worst setup %.1f ps, hold %.1f ps" \
        [$buffer getName] $::env(ECO_PORT_DELAY_BUFFER) [$driver getName] [llength $registers] \
        [tcl::mathfunc::min {*}[dict get $shifts slow]] [tcl::mathfunc::max {*}[dict get $shifts slow]] \
        [tcl::mathfunc::min {*}[dict get $shifts fast]] [tcl::mathfunc::max {*}[dict get $shifts fast]] $worst_setup $worst_hold]
}
puts "ECO: [llength $moves] clock pins moved to another leaf, [dict size $splits] leaf buffers, $port_delays port delays"
if {![llength $moves] && ![dict size $splits] && !$port_delays} {
    puts "ECO: nothing to change"
}

source $::env(SCRIPTS)/eco_route.tcl
