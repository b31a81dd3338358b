# ----------------------------------------------------------------------------
# scan_restitch.tcl : scan chains ordered along the built clock tree
# ----------------------------------------------------------------------------

# Chains stitched by location before the tree (scan_stitch.tcl) link flops of
# different leaves. Where the next flop's clock arrives later than the
# previous flop's, the shift path from QN to SI, which has no logic, misses
# hold: in run T2d 6,516 hold buffers served scan inputs alone and 1,695
# more served a scan input beside other loads, of 15,676. Here each chain is
# ordered by the arrival of its flops' clocks at the fast corner, where hold
# binds, latest first, in steps of SCAN_ORDER_STEP_PS; within a step the
# flops are visited nearest first. Each link then runs from a flop toward
# one whose clock arrives no later, give or take one step, and the
# clock-to-output covers the step. In run T3 the order came from the slow
# corner, and clock gates, which hang on a tree of their own, kept links
# 52.6 ps short of hold at the fast one. Chain membership and lengths follow
# the same rule as the first stitch, so the chain report keeps its lengths.

set stage_input 6_tree
set stage_corners {slow fast}
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set step_ps $::env(SCAN_ORDER_STEP_PS)

# ============================================================================
# Scan flops: location, clock and arrival
# ============================================================================

set core_clock $::env(SCAN_CORE_CLOCK)
set cfg_clock  $::env(SCAN_CFG_CLOCK)
# flop record: x y arrival inst
set core_flops {}
set cfg_flops  {}
array set arrival_of {}
foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    # The earliest arrival over both corners is the fast corner's.
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq "" || [llength $clocks] != 1} {
        error "scan flop [$inst getName] has clocks {$clocks} and arrival '$arrival'"
    }
    set box [$inst getBBox]
    set flop [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival $inst]
    set arrival_of([$inst getName]) $arrival
    switch -- [lindex $clocks 0] \
        $core_clock { lappend core_flops $flop } \
        $cfg_clock  { lappend cfg_flops $flop } \
        default     { error "scan flop [$inst getName] is clocked by [lindex $clocks 0]" }
}
set scan_flops [expr {[llength $core_flops] + [llength $cfg_flops]}]
set sdfh_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr sdfh_count
    }
}
if {$sdfh_count != $scan_flops} {
    error "$sdfh_count scan flops in the database, $scan_flops with a clock pin in the timer"
}

# ============================================================================
# Links before the restitch
# ============================================================================

# The flop that drives a scan input, through buffers
proc scan_driver {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc link_figures {pairs} {
    # pairs: list of {launch capture}; returns length um, late links, worst ps
    set length 0.0
    set late 0
    set worst 0.0
    foreach pair $pairs {
        lassign $pair launch capture
        lassign [$launch getLocation] x0 y0
        lassign [$capture getLocation] x1 y1
        set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $::micron}]
        set lateness [expr {$::arrival_of([$capture getName]) - $::arrival_of([$launch getName])}]
        if {$lateness > 0} {
            incr late
        }
        set worst [expr {max($worst, $lateness)}]
    }
    return [list $length $late $worst]
}

set old_pairs {}
foreach flop [concat $core_flops $cfg_flops] {
    set capture [lindex $flop 3]
    set launch [scan_driver $capture]
    if {$launch ne ""} {
        lappend old_pairs [list $launch $capture]
    }
}
lassign [link_figures $old_pairs] old_length old_late old_worst

# ============================================================================
# Order along a chain
# ============================================================================

proc may_end {flop} {
    set name [string map {\\ {}} [[lindex $flop 3] getName]]
    foreach pattern $::env(SCAN_END_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# Latest step first; within a step, nearest flop first from where the chain
# stands. The last flop that may end the chain is moved to its end.
proc order_chain {flops} {
    set steps [dict create]
    foreach flop $flops {
        dict lappend steps [expr {int(floor([lindex $flop 2] / $::step_ps))}] $flop
    }
    set order {}
    set here_x 0
    set here_y 0
    set first 1
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
        set left [dict get $steps $step]
        if {$first} {
            # Start at the westmost flop of the latest step.
            set start [lindex [lsort -integer -index 0 $left] 0]
            set here_x [lindex $start 0]
            set here_y [lindex $start 1]
            set first 0
        }
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set index 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 0] - $here_x) + abs([lindex $flop 1] - $here_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $flop
            set here_x [lindex $flop 0]
            set here_y [lindex $flop 1]
        }
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end [lindex $order $index]]} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    error "no flop of a chain may end it"
}

# Membership: clk_core flops cut along x into regions of equal count,
# clk_cfg flops in the last chain. Every scan port stands on the west edge,
# and in run T5 the ports of the eastern chains missed their 40% budget by
# up to 89.8 ps across the strip. So each clk_core chain but the first
# starts and ends on one of the westmost flops, and only flop-to-flop links,
# which have the whole period, cross the strip. The chains keep equal
# lengths: the anchors come out of the count of their own chain.
set core_chains $::env(SCAN_CORE_CHAINS)
set core_flops  [lsort -integer -index 0 $core_flops]
set anchor_heads {}
set anchor_tails {}
set rest {}
foreach flop $core_flops {
    if {[llength $anchor_heads] < $core_chains - 1} {
        lappend anchor_heads $flop
    } elseif {[llength $anchor_tails] < $core_chains - 1 && [may_end $flop]} {
        lappend anchor_tails $flop
    } else {
        lappend rest $flop
    }
}
set chains {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {($chain + 1) * [llength $core_flops] / $core_chains - $chain * [llength $core_flops] / $core_chains}]
    if {$chain == 0} {
        set last [expr {$first + $length - 1}]
        lappend chains [list $core_clock [order_chain [lrange $rest $first $last]]]
    } else {
        set last [expr {$first + $length - 3}]
        set head [lindex $anchor_heads [expr {$chain - 1}]]
        set tail [lindex $anchor_tails [expr {$chain - 1}]]
        lappend chains [list $core_clock [concat [list $head] [order_chain [lrange $rest $first $last]] [list $tail]]]
    }
    set first [expr {$last + 1}]
}
lappend chains [list $cfg_clock [order_chain $cfg_flops]]

# ============================================================================
# Restitch
# ============================================================================

# A port's own buffer: the single buffer that a scan_in port drives, or the
# buffer that drives a scan_out port.
proc port_buffer {name direction} {
    set net [[$::block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        if {$direction eq "in" && [$iterm isInputSignal] && [llength [$net getITerms]] == 1} {
            return $inst
        }
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            return $inst
        }
    }
    error "port $name has no buffer of its own"
}

# Buffers left without loads are removed, and so on up their fan-in.
proc remove_unloaded {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            continue
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input_net ne "NULL"} {
            lappend nets $input_net
        }
    }
    return $removed
}

# Every scan input leaves its net.
set freed {}
foreach entry $chains {
    foreach flop [lindex $entry 1] {
        set pin [[lindex $flop 3] findITerm SI]
        set net [$pin getNet]
        if {$net ne "NULL"} {
            lappend freed $net
            $pin disconnect
        }
    }
}

set new_pairs {}
set chain 0
foreach entry $chains {
    set head [port_buffer "scan_in\[$chain\]" in]
    set source [[$head getFirstOutput] getNet]
    set previous ""
    set link 0
    foreach flop [lindex $entry 1] {
        set inst [lindex $flop 3]
        [$inst findITerm SI] connect $source
        if {$previous ne ""} {
            lappend new_pairs [list $previous $inst]
        }
        set output_pin [$inst findITerm QN]
        set source [$output_pin getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block scan_link_${chain}_$link]
            $output_pin connect $source
        }
        set previous $inst
        incr link
    }
    # The port's output buffer now reads the last flop.
    set tail [port_buffer "scan_out\[$chain\]" out]
    set tail_input [$tail findITerm A]
    set old_tail_net [$tail_input getNet]
    $tail_input disconnect
    $tail_input connect $source
    if {$old_tail_net ne "NULL"} {
        lappend freed $old_tail_net
    }
    incr chain
}
set removed [remove_unloaded $freed]
lassign [link_figures $new_pairs] new_length new_late new_worst

# ============================================================================
# Reports and save
# ============================================================================

set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-56s %s" chain clock length first last]
set chain 0
foreach entry $chains {
    set flops [lindex $entry 1]
    puts $report [format "%-6d %-9s %7d  %-56s %s" $chain [lindex $entry 0] [llength $flops] \
        [string map {\\ {}} [[lindex $flops 0 3] getName]] [string map {\\ {}} [[lindex $flops end 3] getName]]]
    incr chain
}
close $report

set summary [open $::env(REPORTS)/scan_restitch.txt w]
puts $summary "scan chains ordered along the clock tree, steps of $step_ps ps (fast corner, placement parasitics)"
puts $summary [format "%-8s %7s %12s %22s %18s" order links "length (um)" "capture clock later" "latest by (ps)"]
puts $summary [format "%-8s %7d %12.0f %22d %18.1f" before [llength $old_pairs] $old_length $old_late $old_worst]
puts $summary [format "%-8s %7d %12.0f %22d %18.1f" after [llength $new_pairs] $new_length $new_late $new_worst]
puts $summary "buffers left without loads and removed: $removed"
close $summary
puts [exec cat $::env(REPORTS)/scan_restitch.txt]

check_placement -verbose
global_connect
check_supplies

write_db $::env(BUILD)/6_scan.odb
