# ----------------------------------------------------------------------------
# eco_close.tcl : closing repair on the clock fix's routed database
# ----------------------------------------------------------------------------

# The last setup and hold misses are repaired on the clock fix's
# extraction, judged as sign-off judges them, with few changes:
#  1. The extraction is read before the constraints. The port budgets count
#     from the register nearest the mean clock arrival, which the
#     constraints pick when they are read (at_mean_arrival); read before the
#     extraction, as in the repair rounds and the clock fix, they pick it on
#     clock latencies without wires. Run T24: the repair rounds saw hold
#     from crd0_valid met with 5.0 ps at FF, where sign-off, which reads its
#     extraction first, found -10.7 ps in func and -19.6 ps in shift.
#  2. A leaf with port registers more than ECO_CLOSE_PORT_PS ahead of the
#     mean clock arrival of clk_core's registers at SS or FF, midway
#     between early and late as the port budgets count it, takes the delay
#     of ECO_CLOSE_PORT_DELAYS ahead of its driver that brings its port
#     registers nearest the mean, if its registers keep their setup within
#     the margin and their hold at least ECO_CLOSE_PORT_HOLD_MIN (sign-off
#     holds port registers within 5% of the period of the mean, 47.15 ps).
#  3. A clock gate whose enable has less than ECO_CLOSE_SETUP_MARGIN of
#     setup slack takes the threshold of its size and the delay ahead of its
#     clock pin that give its enable the most setup slack while the
#     registers behind it keep theirs (the gates are RVT in the RTL; in run
#     T24 the SLVT ICGx1 took 20.2 ps off the enable's setup miss at SS,
#     but its own quicker clock took 13.0 ps from the setup of the
#     registers behind it, which a delay ahead of it gives back). Where no
#     such choice brings the least setup slack of the enable and the
#     registers to the margin, the choice with the most of it is taken if
#     their hold stays at least ECO_CLOSE_GATE_HOLD_MIN, and the hold repair
#     takes hold back.
#  4. Setup by sizing and threshold only, without the repair rounds' pin
#     swaps, at every endpoint within ECO_CLOSE_SETUP_MARGIN.
#  5. Hold with ECO_CLOSE_HOLD_MARGIN, each port at the lighter of its two
#     modes' loads, as in the repair rounds (eco.tcl).
# Only the new and resized cells move, and only their nets are routed
# again (eco_route.tcl).
set stage_input  $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set stage_corners {slow fast}
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
set block [ord::get_db_block]

read_spef -corner slow $::env(BUILD)/$stage_input.spef
read_spef -corner fast $::env(BUILD)/$stage_input.spef
read_constraints $::env(SDC_FUNC)
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "ECO: port budgets count from $key"
}

proc eco_report {label} {
    puts "== ECO $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    # The timer keeps the totals above incrementally, and the clock gate
    # trials' cells and nets, made and destroyed through the database, leave
    # them stale: in run J5 they read -1,207.55 ps and -77,966 ps of TNS after
    # the trials, where every path group's worst path, timed afresh, read
    # +0.05 ps at worst (Gaylord-CMU runs, record G). The worst path of each
    # group is therefore reported too.
    report_checks -path_delay min_max -group_path_count 1 -format end
}
eco_report "before, extracted at both corners"

set setup_margin $::env(ECO_CLOSE_SETUP_MARGIN)
set hold_margin  $::env(ECO_CLOSE_HOLD_MARGIN)

# The masters before repair, so that changed and new cells can be told apart
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
set clock_nets_rerouted {}

# ============================================================================
# Clock gates: threshold of the enable's miss
# ============================================================================

# Slack of a pin in ps, the least over both corners; Inf where none is timed
proc pin_slack {name property} {
    set slack [get_property [sta::find_pin $name] $property]
    if {$slack eq "" || ![string is double -strict $slack]} {
        return Inf
    }
    return $slack
}

# The registers that a clock gate's output reaches through buffers,
# inverters and further gates
proc gated_registers {inst} {
    set found {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $sink
            }
        }
    }
    return $found
}

# {setup_in hold_in setup_out hold_out} of the given registers in ps, the
# least over both corners at their pins other than the clock (in: data,
# scan and enable pins; out: the outputs, for the paths they start)
proc register_worst {insts} {
    set found [dict create setup_in Inf hold_in Inf setup_out Inf hold_out Inf]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL" \
                    || [[$iterm getMTerm] getName] eq "CLK"} {
                continue
            }
            set side [expr {[$iterm isOutputSignal] ? "out" : "in"}]
            foreach {kind property} {setup slack_max hold slack_min} {
                set slack [pin_slack [$iterm getName] $property]
                if {$slack < [dict get $found ${kind}_$side]} {
                    dict set found ${kind}_$side $slack
                }
            }
        }
    }
    return $found
}

# A delay of the given master between a cell's clock net and its clock
# input (CLK of a clock gate, A of a buffer), on a net of its own, placed at
# the cell; undone by remove_delay
proc insert_delay {inst master {input CLK} {prefix eco_gatedelay}} {
    global block
    set pin [$inst findITerm $input]
    set feed [$pin getNet]
    set name "${prefix}_[$inst getId]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $pin connect $output
    return [list $buffer $output $feed]
}
proc remove_delay {inst delay {input CLK}} {
    lassign $delay buffer output feed
    set pin [$inst findITerm $input]
    $pin disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $pin connect $feed
}

# ============================================================================
# Port registers: a delay ahead of the leaf of the early ones
# ============================================================================

# Port registers, as the port budgets count them: registers on a path from
# an input other than the scan enable, or to an output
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

# {cell {slow ps fast ps} ...}: the port registers of clk_core against the
# mean clock arrival of its registers at each corner, midway between early
# and late as the port budgets count it
proc port_offsets {} {
    global port_cells
    set latencies [dict get [::clock_arrival::latencies $::env(SRAM_MASTER)] clk_core]
    set offsets [dict create]
    foreach corner {slow fast} {
        set total 0.0
        dict for {pin corners} $latencies {
            set total [expr {$total + [dict get $corners $corner]}]
        }
        set mean [expr {$total / [dict size $latencies]}]
        dict for {pin corners} $latencies {
            set cell [get_full_name [$pin instance]]
            if {[dict exists $port_cells $cell]} {
                dict set offsets $cell $corner [expr {1e12 * ([dict get $corners $corner] - $mean)}]
            }
        }
    }
    return $offsets
}

# The registers on a leaf net (not its clock gates or SRAMs)
proc leaf_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                && ![string match ICG* $master] && $master ne $::env(SRAM_MASTER)} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# The largest distance from the mean of the given port registers at either
# corner, in ps
proc worst_offset {offsets cells} {
    set worst 0.0
    foreach cell $cells {
        if {[dict exists $offsets $cell]} {
            dict for {corner offset} [dict get $offsets $cell] {
                set worst [expr {max($worst, abs($offset))}]
            }
        }
    }
    return $worst
}

# A delay is kept if the leaf's registers keep their setup, in and out, at
# least the lesser of the setup margin and what it was, and their hold at
# least the lesser of ECO_CLOSE_PORT_HOLD_MIN and what it was; the hold
# repair below takes hold back to its margin.
set port_bound $::env(ECO_CLOSE_PORT_PS)
set port_hold_min $::env(ECO_CLOSE_PORT_HOLD_MIN)
set offsets [port_offsets]
set early_leaves [dict create]
dict for {cell corners} $offsets {
    set offset [tcl::mathfunc::min {*}[dict values $corners]]
    if {$offset >= -$port_bound} {
        continue
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $cell"
    }
    set net [[$inst findITerm CLK] getNet]
    puts [format "ECO: port register %s %.1f ps from the mean at SS, %.1f ps at FF, on %s" $cell \
        [dict get $corners slow] [dict get $corners fast] [$net getName]]
    dict set early_leaves [$net getName] 1
}
set port_delays 0
foreach name [dict keys $early_leaves] {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set driver_master [[$driver getMaster] getName]
    if {[string match ICG* $driver_master]} {
        set input CLK
    } elseif {[regexp {^(BUF|HB)} $driver_master]} {
        set input A
    } else {
        puts "ECO: leaf $name is driven by $driver_master; no port delay"
        continue
    }
    set registers [leaf_registers $net]
    set cells [lmap inst $registers {get_full_name [[sta::find_pin [[$inst findITerm CLK] getName]] instance]}]
    set was [register_worst $registers]
    set enable_was [expr {$input eq "CLK" ? [pin_slack "[$driver getName]/ENA" slack_min] : Inf}]
    set before [worst_offset $offsets $cells]
    puts [format "ECO: leaf %s (%s, %d registers): port registers up to %.1f ps from the mean; registers %s" \
        $name $driver_master [llength $registers] $before \
        [join [dict values [dict map {k v} $was {format "%s %.1f" $k $v}]] ", "]]
    set best [list {} $before]
    foreach delay_master $::env(ECO_CLOSE_PORT_DELAYS) {
        set delay [insert_delay $driver $delay_master $input eco_portdelay]
        set now [register_worst $registers]
        set after [worst_offset [port_offsets] $cells]
        set keeps 1
        if {$input eq "CLK" && [pin_slack "[$driver getName]/ENA" slack_min] < min($enable_was, $port_hold_min)} {
            set keeps 0
        }
        foreach kind {setup_in hold_in setup_out hold_out} {
            set floor [expr {[string match setup* $kind] ? $setup_margin : $port_hold_min}]
            if {[dict get $now $kind] < min([dict get $was $kind], $floor)} {
                set keeps 0
            }
        }
        puts [format "ECO:   behind %s: port registers up to %.1f ps from the mean; registers %s%s" $delay_master $after \
            [join [dict values [dict map {k v} $now {format "%.1f" $v}]] " "] [expr {$keeps ? "" : ", refused"}]]
        if {$keeps && $after < [lindex $best 1]} {
            set best [list $delay_master $after]
        }
        remove_delay $driver $delay $input
    }
    lassign $best delay_master after
    if {$delay_master eq ""} {
        puts "ECO: no port delay ahead of $name"
        continue
    }
    set delay [insert_delay $driver $delay_master $input eco_portdelay]
    lappend clock_nets_rerouted [lindex $delay 2]
    incr port_delays
    puts [format "ECO: leaf %s behind %s: port registers up to %.1f -> %.1f ps from the mean" $name $delay_master $before $after]
}
set offsets [port_offsets]
foreach corner {slow fast} {
    set values [lmap {cell corners} $offsets {dict get $corners $corner}]
    puts [format "ECO: %d port delays; at %s, port registers from %.1f to %+.1f ps of the mean" $port_delays $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ============================================================================
# Clock gates: the trials
# ============================================================================

# Each clock gate whose enable misses the margin tries every threshold of
# its size, each without and with each delay of ECO_CLOSE_GATE_DELAYS ahead
# of its clock pin. The threshold sets the enable's setup time and the
# gate's own delay, and the delay moves the gate's clock later: the
# enable gains both, and the registers behind the gate, whose clock the two
# move, must keep their setup, in and out, at least the lesser of the
# setup margin and what it was, and their hold and the enable's at least
# the lesser of ECO_CLOSE_GATE_HOLD and what it was; the hold repair below
# takes hold back to its margin. Of those kept, the one with the most setup
# slack at the least of the enable and the registers' inputs and outputs is
# taken. Where none of those kept brings that least slack to the setup
# margin, the choice with the most of it is taken among those that keep the
# registers' and the enable's hold at least the lesser of
# ECO_CLOSE_GATE_HOLD_MIN and what it was, whatever the registers' setup
# (run T26: the broadcast gate of destination 0, group 1, enable -24.1 ps,
# refused SLVT behind a BUFx2 RVT, which gave the enable +28.0 ps and its
# registers +2.2 ps of setup and -3.8 ps of hold). The session's timing of a
# changed cell's nets is an estimate: the gate put back to its own
# threshold read 0.3 ps less at its enable in run T25.
set gate_hold $::env(ECO_CLOSE_GATE_HOLD)
set gate_hold_min $::env(ECO_CLOSE_GATE_HOLD_MIN)
set swapped 0
set delayed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_([A-Z]+)$} $master - size flavour]} {
        continue
    }
    set name [$inst getName]
    set enable "$name/ENA"
    set before [pin_slack $enable slack_max]
    if {$before >= $setup_margin} {
        continue
    }
    set enable_hold [pin_slack $enable slack_min]
    set registers [gated_registers $inst]
    set was [register_worst $registers]
    puts [format "ECO: clock gate %s (%s): enable setup %.1f, hold %.1f ps; its %d registers %s" \
        $name $master $before $enable_hold [llength $registers] \
        [join [dict values [dict map {k v} $was {format "%s %.1f" $k $v}]] ", "]]
    set best [list $master {} $before [expr {min($before, [dict get $was setup_in], [dict get $was setup_out])}]]
    set traded $best
    # The gate's own threshold first, before any cell of its nets changes
    foreach other [concat $flavour [lsearch -all -inline -not -exact {SL L R} $flavour]] {
        set candidate ${size}_ASAP7_75t_$other
        if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] getName] ne $candidate} {
            replace_cell $name $candidate
        }
        foreach delay_master [concat [list {}] $::env(ECO_CLOSE_GATE_DELAYS)] {
            if {$delay_master ne ""} {
                set delay [insert_delay $inst $delay_master]
            }
            set slack [pin_slack $enable slack_max]
            set hold [pin_slack $enable slack_min]
            set now [register_worst $registers]
            set keeps [expr {$hold >= min($enable_hold, $gate_hold)}]
            set trades [expr {$hold >= min($enable_hold, $gate_hold_min)}]
            foreach kind {setup_in hold_in setup_out hold_out} {
                set floor [expr {[string match setup* $kind] ? $setup_margin : $gate_hold}]
                if {[dict get $now $kind] < min([dict get $was $kind], $floor)} {
                    set keeps 0
                }
                if {[string match hold* $kind] && [dict get $now $kind] < min([dict get $was $kind], $gate_hold_min)} {
                    set trades 0
                }
            }
            puts [format "ECO:   %s%s: enable setup %.1f, hold %.1f ps; registers %s%s" $candidate \
                [expr {$delay_master eq "" ? "" : " behind $delay_master"}] $slack $hold \
                [join [dict values [dict map {k v} $now {format "%.1f" $v}]] " "] \
                [expr {$keeps ? "" : ($trades ? ", refused but for the trade" : ", refused")}]]
            set score [expr {min($slack, [dict get $now setup_in], [dict get $now setup_out])}]
            if {$keeps && $score > [lindex $best 3]} {
                set best [list $candidate $delay_master $slack $score]
            }
            if {$trades && $score > [lindex $traded 3]} {
                set traded [list $candidate $delay_master $slack $score]
            }
            if {$delay_master ne ""} {
                remove_delay $inst $delay
            }
        }
    }
    if {[[$inst getMaster] getName] ne $master} {
        replace_cell $name $master
    }
    if {[lindex $best 3] < $setup_margin && [lindex $traded 3] > [lindex $best 3]} {
        puts [format "ECO: clock gate %s: the least setup slack of the enable and its registers %.1f ps by the trade, %.1f ps without it" \
            $name [lindex $traded 3] [lindex $best 3]]
        set best $traded
    }
    lassign $best chosen delay_master slack score
    if {$chosen ne $master} {
        replace_cell $name $chosen
        incr swapped
    }
    if {$delay_master ne ""} {
        set delay [insert_delay $inst $delay_master]
        lappend clock_nets_rerouted [lindex $delay 2]
        incr delayed
    }
    puts [format "ECO: clock gate %s as %s%s, enable setup %.1f -> %.1f ps" $name $chosen \
        [expr {$delay_master eq "" ? "" : " behind $delay_master"}] $before $slack]
}
puts "ECO: $swapped clock gates changed threshold, $delayed delayed"
eco_report "after the clock gates"
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
    puts "ECO: plan only, nothing repaired or written"
    exit
}

# ============================================================================
# Setup
# ============================================================================

# Sizing and threshold only, so that the routed nets keep their shape. No
# pin swaps: the extraction read above gives each net's wire to the pins
# that it reached before the swap, so a swapped pin is timed without its
# wire (run T26: a swap on u_split._2063_ read +23.2 ps at a clock gate's
# enable, -17.9 ps after its route and extraction)
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp \
    -repair_tns 100 -max_passes $::env(ECO_CLOSE_SETUP_PASSES)
eco_report "after setup"

# ============================================================================
# Hold
# ============================================================================

# Each port at the lighter of its loads in the two modes' constraints (a
# port that a mode does not load counts 0 fF there), as in eco.tcl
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

unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(HOLD_BUFFER_PCT)
foreach {port func} $lighter {
    set_load $func $port
}
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
eco_report "after hold, on the wires before the route"

# ============================================================================
# Legalization and route of the changes
# ============================================================================

source $::env(SCRIPTS)/eco_route.tcl
