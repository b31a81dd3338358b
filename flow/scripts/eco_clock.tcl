# ----------------------------------------------------------------------------
# eco_clock.tcl : the ECO's clock stage, sourced by eco.tcl (ECO_STEP clock)
# ----------------------------------------------------------------------------

# Three changes to the routed tree, each planned on the extracted wires
# before any net changes, since a net that changes in a session loses its
# extracted parasitics there (run T18: with the splits in a repair round,
# hold and setup were repaired against clocks without wire, and the routed
# result was worse, hold -22.1 ps and setup -71.4 ps against +2.9 and
# -51.8 ps in T17). The repair rounds that follow see the changed tree on
# its own extraction.
#  1. A clock net whose name matches ECO_CLOCK_NET_PATTERN with a sink
#     slower than ECO_CLOCK_NET_SLEW_PS at SS gets a repeater.
#  2. A leaf buffer already at BUFx24 that drives a register clock pin
#     slower than ECO_CLOCK_SPLIT_SLEW_PS at SS is split.
#  3. With ECO_SKEW = 1, the capture clock of a setup miss is delayed where
#     every register behind the delay can give the time (useful skew).

# ============================================================================
# Helpers
# ============================================================================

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

# A repeater on a net (clone 0): with one sink, half-way along the net; with
# more, at the middle of the sinks farther than half the farthest one, which
# move to it. A clone of a leaf (clone 1): a second buffer of the leaf's
# master on the leaf's input net takes the far sinks in the same way. The
# old net's wires are taken up with those of the changed cells.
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

# ============================================================================
# Plan 1 and 2: slow clock nets and leaves
# ============================================================================

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}

# Only the nets that the pattern names: on run T20's route the stage split
# a net of the tree's third level as well (clknet_3_4_1_clk_core_regs, 8 of
# its 14 sinks), which put the drain's port registers up to 72.7 ps behind
# the mean (run T20a, 214 of 418 over the 47.15 ps bound).
set slow_nets {}
foreach net $clock_nets {
    if {![string match $::env(ECO_CLOCK_NET_PATTERN) [$net getName]]} {
        continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set worst [expr {max($worst, [sink_slew $iterm])}]
        }
    }
    if {$worst > $::env(ECO_CLOCK_NET_SLEW_PS)} {
        puts [format "ECO: clock net %s, worst sink slew %.1f ps at SS" [$net getName] $worst]
        lappend slow_nets $net
    }
}

# Sign-off's clock slew at TT was 0.96 times the flow's at SS on run T20c's
# final database (113.9 against 118.5 ps at the worst pin), so the split
# threshold at SS stays below sign-off's 60 ps at TT.
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SPLIT_SLEW_PS)} {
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
puts "ECO: [llength $slow_nets] clock nets and [llength $leaves] leaves to split"

# ============================================================================
# Plan 3: useful skew at the setup misses
# ============================================================================

# For each endpoint below ECO_SKEW_TARGET_PS of setup slack at SS, the clock
# cells on its capture clock path are tried from the top down (at most
# ECO_SKEW_LEVELS above the capture pin), and the highest one is taken behind
# whose clock input every register can give the delay: each register's paths
# out keep ECO_SKEW_MARGIN_PS of setup slack after it and its paths in keep
# ECO_SKEW_HOLD_MARGIN_PS of hold slack at either corner (the repair round
# that follows brings hold back to its own margin), no SRAM is behind it,
# no port register (every port register must stay within the port bound of
# the mean), no leaf that plan 2 splits, and at most ECO_SKEW_MAX_CELLS
# sequential cells. The delay is a chain of
# ECO_SKEW_BUFFER cells, each counted as ECO_SKEW_STEP_PS at SS and
# ECO_SKEW_STEP_FAST_PS at FF, up to ECO_SKEW_MAX_BUFFERS, placed at the
# clock cell.

proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
        return sram
    }
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        return buffer
    }
    return register
}

proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_output {inst} {
    foreach name {GCLK Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# The sequential cells behind a clock cell, and whether an SRAM is among them
proc behind {inst} {
    set kind [cell_kind $inst]
    if {$kind in {register sram}} {
        return [list $inst]
    }
    set output [clock_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set cells {}
    if {$kind eq "gate"} {
        lappend cells $inst
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend cells {*}[behind [$iterm getInst]]
    }
    return $cells
}

proc sta_pins {inst names} {
    set pins {}
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set pin [sta::find_pin [$iterm getName]]
            if {$pin ne "NULL" && $pin ne ""} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Setup slack out of a sequential cell, and hold slack into its data pin (an
# enable for a clock gate), cached. Scan inputs are left out: their links
# have no setup to keep in either mode, and the repair rounds, which repair
# hold with the scan enable free, buffer a link that the delay leaves short.
array set slack_out {}
array set slack_in {}
proc setup_out {inst} {
    global slack_out
    set name [$inst getName]
    if {![info exists slack_out($name)]} {
        # The worst setup slack through its outputs is that of its paths out
        set slack_out($name) 1e9
        if {[cell_kind $inst] ne "gate"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
                    if {$slack ne "" && $slack < $slack_out($name)} {
                        set slack_out($name) $slack
                    }
                }
            }
        }
    }
    return $slack_out($name)
}

# Whether hold into a cell keeps the margin after count delay cells: the
# worst slack over both corners decides when it clears the slow step or
# misses the fast one, and each corner's own slack otherwise.
proc hold_in_fails {inst count} {
    global slack_in
    set margin $::env(ECO_SKEW_HOLD_MARGIN_PS)
    set slow_need [expr {$count * $::env(ECO_SKEW_STEP_PS) + $margin}]
    set fast_need [expr {$count * $::env(ECO_SKEW_STEP_FAST_PS) + $margin}]
    set data [sta_pins $inst [expr {[cell_kind $inst] eq "gate" ? "ENA" : "D"}]]
    if {![llength $data]} {
        return ""
    }
    set worst [get_property [lindex $data 0] slack_min]
    if {$worst eq "" || $worst >= $slow_need} {
        return ""
    }
    if {$worst < $fast_need} {
        return [format "hold into %s %.1f ps" [$inst getName] $worst]
    }
    set name [$inst getName]
    if {![info exists slack_in($name)]} {
        set slack_in($name) [lmap corner {slow fast} {worst_slack -to $data -path_delay min -corner $corner}]
    }
    lassign $slack_in($name) slow fast
    if {$slow < $slow_need} {
        return [format "hold into %s %.1f ps at SS" $name $slow]
    }
    if {$fast < $fast_need} {
        return [format "hold into %s %.1f ps at FF" $name $fast]
    }
    return ""
}

# Registers on a path from or to a data port, scan ports included; the clock,
# reset and scan enable ports are left out, since they reach every register.
set port_cells [dict create]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni [list $::env(SCAN_ENABLE) rst_core_n rst_cfg_n]} {
        lappend data_inputs $port
    }
}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
}
puts "ECO: [dict size $port_cells] cells on port paths are kept off the skew"

set leaf_drivers {}
foreach net $leaves {
    lappend leaf_drivers [[$net getFirstOutput] getInst]
}

proc skew_feasible {top count} {
    global port_cells leaf_drivers
    set cells [behind $top]
    if {![llength $cells]} {
        return "nothing behind it"
    }
    if {[llength $cells] > $::env(ECO_SKEW_MAX_CELLS)} {
        return "[llength $cells] sequential cells behind it"
    }
    foreach inst [concat [list $top] [behind_clock_cells $top]] {
        if {$inst in $leaf_drivers} {
            return "a leaf that is split"
        }
    }
    foreach inst $cells {
        set name [$inst getName]
        if {[cell_kind $inst] eq "sram"} {
            return "SRAM $name"
        }
        if {[dict exists $port_cells [string map {\\ {}} $name]]} {
            return "port register $name"
        }
    }
    foreach inst $cells {
        set out [setup_out $inst]
        if {$out < $count * $::env(ECO_SKEW_STEP_PS) + $::env(ECO_SKEW_MARGIN_PS)} {
            return [format "setup out of %s %.1f ps" [$inst getName] $out]
        }
    }
    foreach inst $cells {
        set reason [hold_in_fails $inst $count]
        if {$reason ne ""} {
            return $reason
        }
    }
    return ""
}

# The clock buffers and gates at and behind a clock cell
proc behind_clock_cells {inst} {
    set kind [cell_kind $inst]
    if {$kind in {register sram}} {
        return {}
    }
    set output [clock_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set cells {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        if {[cell_kind $sink] in {buffer gate}} {
            lappend cells $sink {*}[behind_clock_cells $sink]
        }
    }
    return $cells
}

# The clock cells above a capture cell, nearest first
proc clock_path_up {inst levels} {
    set path [list $inst]
    set cell $inst
    for {set level 0} {$level < $levels} {incr level} {
        set input [clock_input $cell]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || [cell_kind [$driver getInst]] ni {buffer gate}} {
            break
        }
        set cell [$driver getInst]
        lappend path $cell
    }
    return $path
}

set skew_plan [dict create]
if {$::env(ECO_SKEW)} {
    set target $::env(ECO_SKEW_TARGET_PS)
    set step $::env(ECO_SKEW_STEP_PS)
    # Path ends do not outlive the next path search: their figures are read
    # at once.
    set ends {}
    foreach end [find_timing_paths -path_delay max -slack_max $target -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_property $end slack] [get_property $end endpoint]]
    }
    puts "ECO: [llength $ends] endpoints below $target ps of setup slack at SS"
    foreach end $ends {
        lassign $end slack pin
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            puts "ECO: no skew for output [get_full_name $pin]"
            continue
        }
        # The database keeps the brackets of bus names escaped
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
        }
        if {$inst eq "NULL"} {
            error "ECO: no instance for endpoint [get_full_name $pin]"
        }
        set path [clock_path_up $inst $::env(ECO_SKEW_LEVELS)]
        # The delay already planned above this endpoint counts
        set planned 0
        foreach cell $path {
            if {[dict exists $skew_plan [$cell getName]]} {
                incr planned [dict get $skew_plan [$cell getName]]
            }
        }
        set need [expr {$target - $slack - $planned * $step}]
        if {$need <= 0} {
            continue
        }
        set count [expr {min($::env(ECO_SKEW_MAX_BUFFERS) - $planned, int(ceil($need / $step)))}]
        if {$count <= 0} {
            puts [format "ECO: skew at %s (%.1f ps) already has the most delay" [get_full_name $pin] $slack]
            continue
        }
        set chosen ""
        set reasons {}
        foreach cell [lreverse $path] {
            set reason [skew_feasible $cell [expr {$count + $planned}]]
            if {$reason eq ""} {
                set chosen $cell
                break
            }
            lappend reasons "[$cell getName]: $reason"
        }
        if {$chosen eq ""} {
            puts [format "ECO: no skew for %s (%.1f ps): %s" [get_full_name $pin] $slack [join $reasons "; "]]
            continue
        }
        dict incr skew_plan [$chosen getName] $count
        puts [format "ECO: skew for %s (%.1f ps): %d x %s ahead of %s (%d sequential cells behind it)%s" \
            [get_full_name $pin] $slack $count $::env(ECO_SKEW_BUFFER) [$chosen getName] [llength [behind $chosen]] \
            [expr {[llength $reasons] ? "; not higher: [join $reasons {; }]" : ""}]]
    }
    puts "ECO: skew planned at [dict size $skew_plan] clock cells"
}

if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
    puts "ECO: plan only, nothing changed"
    exit 0
}

# ============================================================================
# Changes
# ============================================================================

set clock_buffers_added 0
foreach net $slow_nets {
    incr clock_buffers_added [split_clock_net $net $::env(ECO_CLOCK_NET_BUFFER) net 0]
}
foreach net $leaves {
    incr clock_buffers_added [split_clock_net $net [[[[$net getFirstOutput] getInst] getMaster] getName] leaf 1]
}

# A chain of delay cells ahead of the clock input of each chosen cell, at
# the cell's place; the input net's wires are taken up.
set skew_master [[ord::get_db] findMaster $::env(ECO_SKEW_BUFFER)]
if {$skew_master eq "NULL"} {
    error "ECO: no master $::env(ECO_SKEW_BUFFER)"
}
dict for {name count} $skew_plan {
    set inst [$block findInst $name]
    set input [clock_input $inst]
    set net [$input getNet]
    set box [$inst getBBox]
    set previous $net
    for {set i 0} {$i < $count} {incr i} {
        set delay [odb::dbInst_create $block $skew_master "eco_clkskew_${i}_[$inst getId]"]
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $previous
        set previous [odb::dbNet_create $block "eco_clkskew_${i}_[$inst getId]_net"]
        $previous setSigType CLOCK
        [$delay findITerm Y] connect $previous
        incr clock_buffers_added
    }
    $input disconnect
    $input connect $previous
    lappend clock_nets_rerouted $net
}
puts "ECO: $clock_buffers_added clock buffers added on [llength $clock_nets] clock nets"
