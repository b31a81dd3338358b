# ----------------------------------------------------------------------------
# clock_balance.tcl : latency balancing of the built clk_core tree
# ----------------------------------------------------------------------------

set balance_clock  clk_core
set balance_delay  $::env(CLOCK_DELAY_BUF)
# The tree stage balances on placement parasitics. The global route stage
# sets balance_parasitics to -global_routing and its own raise budget.
#
# On global-route parasitics the tree is measured in a session of its own
# (balance_measure_only, write_latencies), because insert_buffer stops with
# EST-0104 in a session that holds a global route, and
# estimate_parasitics -global_routing is refused inside an incremental one
# (EST-0005). The session that edits the tree reads those latencies
# (balance_latency_file) and changes it in one pass, since its new nets have
# no route until the next stage routes the whole design again.
if {![info exists balance_parasitics]} {
    set balance_parasitics -placement
}
set balance_once [info exists balance_latency_file]
if {[info exists balance_raise_ps]} {
    set balance_raise $balance_raise_ps
} else {
    set balance_raise $::env(CLOCK_BALANCE_RAISE_PS)
}
set balance_passes $::env(CLOCK_BALANCE_PASSES)

# ============================================================================
# Tree walk
# ============================================================================

# Register latencies at the slow corner, keyed by the clock pin's iterm,
# midway between early and late as the port budgets count them. The SRAMs'
# clock pins count as registers in OpenSTA, but their clocks come early on
# purpose (sram_clock.tcl) and are no sinks of the balance. Run T14's
# balance on global-route parasitics took them for early branches and raised
# them to the target: its sign-off hold missed at the SRAM inputs (worst
# queue 6's wd_in, -113.4 ps at FF, 2,187 endpoints) and its worst setup
# began at an SRAM's read data.
proc sink_latencies {clock} {
    if {[info exists ::balance_latency_file]} {
        return [registers_only [read_latencies $::balance_latency_file]]
    }
    set_propagated_clock [get_clocks $clock]
    estimate_parasitics $::balance_parasitics
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        if {[dict exists $corners slow]} {
            set time [dict get $corners slow]
        } else {
            set time [lindex [dict values $corners] 0]
        }
        dict set found [sta::sta_to_db_pin $pin] [expr {1e12 * $time}]
    }
    return [registers_only $found]
}

proc registers_only {latencies} {
    set kept {}
    set macros 0
    dict for {iterm time} $latencies {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr macros
            continue
        }
        dict set kept $iterm $time
    }
    puts "clock balance: [dict size $kept] register clock pins, $macros macro clock pins left out"
    return $kept
}

# Latencies written by another session: one line per clock pin, with the
# instance, the pin and the latency in ps.
proc read_latencies {file} {
    set block [ord::get_db_block]
    set found {}
    set in [open $file r]
    while {[gets $in line] >= 0} {
        lassign $line inst_name pin_name time
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "clock latency file $file names no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "clock latency file $file names no pin $inst_name/$pin_name"
        }
        dict set found $iterm $time
    }
    close $in
    return $found
}

proc write_latencies {clock file} {
    set out [open $file w]
    dict for {iterm time} [sink_latencies $clock] {
        puts $out [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $time]
    }
    close $out
}

# The clock pin is the one input of a buffer, or CLK of a clock gate.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

# A node of the tree is a buffer or clock gate reached from the root. The
# nets that insert_buffer adds are not typed as clock nets, so the master
# decides.
proc tree_node {inst} {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || [clock_input $inst] eq ""} {
        return ""
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return ""
    }
    return [$output getNet]
}

# Least and largest sink latency below each net, and its children
proc walk {net} {
    upvar #0 balance_range range balance_children children balance_sinks sinks balance_latency latency
    set low  1e9
    set high -1e9
    set children($net) {}
    set sinks($net) {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[dict exists $latency $iterm]} {
            set time [dict get $latency $iterm]
            lappend sinks($net) [list $iterm $time]
            set low  [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            continue
        }
        set below [tree_node [$iterm getInst]]
        if {$below eq ""} {
            continue
        }
        walk $below
        lassign $range($below) child_low child_high
        if {$child_low > $child_high} {
            continue
        }
        lappend children($net) [list $iterm $below]
        set low  [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
    }
    set range($net) [list $low $high]
}

proc measure_tree {clock} {
    global balance_range balance_children balance_sinks balance_latency
    array unset balance_range
    array unset balance_children
    array unset balance_sinks
    set balance_latency [sink_latencies $clock]
    set root [[ord::get_db_block] findNet $clock]
    walk $root
    return $root
}

proc latency_summary {label} {
    global balance_latency
    set values [dict values $balance_latency]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock balance %-12s mean %6.1f  least %6.1f  largest %6.1f  skew %6.1f ps" \
        $label $mean $low $high [expr {$high - $low}]]
    return $mean
}

# ============================================================================
# Target
# ============================================================================

if {[info exists balance_measure_only]} {
    return
}
set root [measure_tree $balance_clock]
set start_mean [latency_summary "as built"]
set cells_before [llength [[ord::get_db_block] getInsts]]

# The target is the highest latency to which the early registers can be
# raised while the mean rises by at most the allowed amount.
proc pick_target {budget} {
    global balance_latency
    set values [lsort -real [dict values $balance_latency]]
    set count [llength $values]
    set best [lindex $values 0]
    set below 0.0
    set index 0
    foreach target $values {
        if {$index * $target - $below > $budget * $count} {
            break
        }
        set best $target
        set below [expr {$below + $target}]
        incr index
    }
    return $best
}
set target [pick_target $balance_raise]
puts [format "clock balance target %.1f ps" $target]
if {$balance_once} {
    set balance_passes 1
}

# ============================================================================
# Late leaves
# ============================================================================

# Delay can only be added, so leaves that end later than the target are
# made faster instead. Their buffer takes the strongest cell of the tree,
# which mostly helps the long leaves over the SRAM bank.
set balance_strong $::env(CTS_ROOT_BUF)
set resized 0
proc speed_up {net} {
    global balance_range balance_children balance_strong target delay_step resized
    foreach child $balance_children($net) {
        lassign $child iterm below
        lassign $balance_range($below) low high
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set leaf [expr {[llength $balance_children($below)] == 0}]
        if {$leaf && $high > $target + $delay_step && [string match BUF* $master] && $master ne $balance_strong} {
            replace_cell [$inst getName] $balance_strong
            incr resized
        }
        speed_up $below
    }
}
set delay_step $::env(CLOCK_DELAY_STEP_PS)
speed_up $root
puts "clock balance: $resized late leaf buffers resized to $balance_strong"
if {$resized > 0 && !$balance_once} {
    set root [measure_tree $balance_clock]
    latency_summary "late resized"
}

# ============================================================================
# Early branches
# ============================================================================

# Delay buffers go in front of the highest node whose whole branch is early,
# so that one buffer serves as many registers as possible. Registers that
# share a net with later branches get a buffer of their own group. Each pass
# measures the tree again, because a buffer's delay depends on its load.
set inserted 0

proc delay_chain {net pins count x y} {
    global balance_delay inserted
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    for {set i 0} {$i < $count} {incr i} {
        set buffer [insert_buffer -buffer_cell $balance_delay -net [$net getName] -load_pins $pins \
            -location $location -buffer_name clkdelay -net_name clkdelay_net]
        if {$buffer in {"" NULL}} {
            error "no delay buffer inserted on [$net getName]"
        }
        set net [[[sta::sta_to_db_inst $buffer] getFirstOutput] getNet]
        incr inserted
    }
}

# get_pins reads a list of these names with their escapes doubled and finds
# none of them, so each pin is looked up alone.
proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc delay_branches {net added} {
    global balance_range balance_children balance_sinks target delay_step
    set chain_max $::env(CLOCK_DELAY_CHAIN_MAX)

    # Registers on a net that also feeds later branches
    if {[llength $balance_children($net)] > 0} {
        set early {}
        set latest -1e9
        foreach sink $balance_sinks($net) {
            lassign $sink iterm time
            if {$time + $added + $delay_step <= $target} {
                lappend early [sta_pin $iterm]
                set latest [expr {max($latest, $time)}]
                lassign [[$iterm getInst] getLocation] x y
            }
        }
        set count [expr {min(int(($target - $latest - $added) / $delay_step), $chain_max)}]
        if {[llength $early] > 0 && $count > 0} {
            delay_chain $net $early $count $x $y
        }
    }

    # Branches below clock gates and buffers
    foreach child $balance_children($net) {
        lassign $child iterm below
        lassign $balance_range($below) low high
        set count [expr {min(int(($target - $high - $added) / $delay_step), $chain_max)}]
        if {$count > 0} {
            lassign [[$iterm getInst] getLocation] x y
            delay_chain [$iterm getNet] [list [sta_pin $iterm]] $count $x $y
            delay_branches $below [expr {$added + $count * $delay_step}]
        } else {
            delay_branches $below $added
        }
    }
}

# Each pass is legalized before it is measured, because the placer moves
# the new buffers and their neighbours by up to 20 um.
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    set before $inserted
    delay_branches $root 0.0
    puts "clock balance pass $pass: [expr {$inserted - $before}] delay buffers"
    if {$inserted == $before} {
        break
    }
    detailed_placement
    if {$balance_once} {
        break
    }
    set root [measure_tree $balance_clock]
    latency_summary "pass $pass"
}

# ============================================================================
# Result
# ============================================================================

if {$balance_once} {
    puts [format "clock balance: %d cells added, %d resized, not measured again in this pass" \
        [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] $resized]
} else {
    set end_mean [latency_summary "balanced"]
    puts [format "clock balance: %d cells added, %d resized, mean raised %.1f ps" \
        [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] $resized [expr {$end_mean - $start_mean}]]
}
