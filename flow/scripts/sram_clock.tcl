# ----------------------------------------------------------------------------
# sram_clock.tcl : SRAM clocks taken ahead of their registers
# ----------------------------------------------------------------------------

# Sourced by clock_tree.tcl after balancing. Every SRAM input asks for 50 ps
# of hold at each corner (the view is typical only), and the write stage
# registers that drive them are clocked with the SRAM, so in run T2d hold
# repair put 3,025 buffers in front of SRAM inputs alone. Those inputs have
# over 500 ps of setup slack (write stage to SRAM, section 13 of the
# specification), and an SRAM's read data leaves later than any register's,
# so its clock may come early. Each SRAM clock buffer is fed from a net
# higher in the tree, the lowest one whose arrival is at least
# CLOCK_SRAM_EARLY_PS ahead of the earliest clock of the registers that
# drive the SRAM's inputs (or of the SRAM's clock pin as built, if that is
# earlier), at the slow corner with placement parasitics, each net measured
# in turn, or else the net that gives the earliest arrival. In run T5 the
# advance was counted from the SRAM's own clock as built; queue 4's came
# 54 ps earlier but still after its write stage's, and 1,486 hold buffers
# stood ahead of its pins. The walk stops at a clock gate or the
# port. In run T3 the SRAM buffers hung on the upper nets directly, and the
# long wires to them slowed the register branches of those nets (largest
# register latency 625.6 to 674.0 ps), so each SRAM now hangs on its own
# feed buffer beside the chosen net's driver.

set sram_early $::env(CLOCK_SRAM_EARLY_PS)
if {$sram_early <= 0} {
    puts "SRAM clocks left as built (CLOCK_SRAM_EARLY_PS = $sram_early)"
    return
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sram_pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $arrival
}

# Earliest clock arrival (min, rise) among the registers whose outputs reach
# the SRAM's signal inputs, found by walking back through at most eight
# levels of logic in the database. Clock pins of registers are named CLK.
proc sram_launch_arrival {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    set seen [dict create]
    set registers [dict create]
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[$master isBlock]} {
                    continue
                }
                set clock [$driver findITerm CLK]
                if {$clock ne "NULL" && $clock ne ""} {
                    dict set registers [$driver getName] $clock
                    continue
                }
                foreach input [$driver getITerms] {
                    set input_net [$input getNet]
                    if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
                        lappend next $input_net
                    }
                }
            }
        }
        set nets $next
    }
    set earliest ""
    dict for {name clock} $registers {
        set pin [sta::find_pin "$name/CLK"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timing pin for $name/CLK"
        }
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival eq ""} {
            continue
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    if {$earliest eq ""} {
        error "no clocked register found ahead of [$inst getName]"
    }
    return [list $earliest [dict size $registers]]
}

set feed_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUF)]
set advanced 0
set sram_report {}
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set built [sram_pin_arrival $clock_pin]
    lassign [sram_launch_arrival $inst] launch launchers
    set reference [expr {min($built, $launch)}]

    # The SRAM's own buffer and the net that feeds it
    set buffer ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match clkbuf_sram_* [$buffer getName]]} {
        error "clock pin of [$inst getName] is not driven by its own buffer"
    }
    set buffer_input [$buffer findITerm A]

    # Nets above the feed, up to a clock gate or the port, with their drivers
    set candidates {}
    set original [$buffer_input getNet]
    set net $original
    for {set level 0} {$level < 8} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        set upper ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set upper [$iterm getInst]
            }
        }
        if {$upper eq ""} {
            break
        }
        lappend candidates [list $net $upper]
    }

    # Each SRAM gets a feed buffer of its own beside the driver of the net
    # that it hangs on, so that the SRAM wire does not load the register
    # branch. The feed is in place while each net is measured: in run T6 the
    # feeds, added after the choice, made the SRAMs up to 45 ps later than
    # measured. Nets are tried from the lowest. The feed is made in the
    # database directly, because insert_buffer here left the parasitics
    # estimate inconsistent (EST-0104, run T5).
    set feed [odb::dbInst_create $block $feed_master clkbuf_sram_feed_$index]
    set feed_net [odb::dbNet_create $block clknet_sram_feed_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    $buffer_input disconnect
    $buffer_input connect $feed_net
    set chosen ""
    set best $built
    foreach candidate $candidates {
        lassign $candidate net upper
        lassign [$upper getLocation] x y
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [sram_pin_arrival $clock_pin]
        if {$arrival < $best} {
            set chosen $candidate
            set best $arrival
        }
        if {$reference - $arrival >= $sram_early} {
            break
        }
    }
    if {$chosen eq ""} {
        $buffer_input disconnect
        $buffer_input connect $original
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
        set source [$original getName]
    } else {
        lassign $chosen net upper
        lassign [$upper getLocation] x y
        $feed setLocation $x $y
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $net
        set source [$net getName]
        incr advanced
        incr index
    }
    estimate_parasitics -placement
    lappend sram_report [format "%-40s built %6.1f ps, registers ahead %6.1f ps (%d), fed from %s, %6.1f ps" \
        [$inst getName] $built $launch $launchers $source [sram_pin_arrival $clock_pin]]
}
puts "SRAM feed buffers: $index"

estimate_parasitics -placement
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend sram_report [format "%-40s now %6.1f ps" [$inst getName] [sram_pin_arrival [$inst findITerm clk]]]
    }
}
set handle [open $::env(REPORTS)/sram_clock.txt w]
puts $handle "SRAM clocks taken ahead of the registers that drive them by at least $sram_early ps (slow corner, placement parasitics)"
puts $handle [join $sram_report \n]
close $handle
puts [join $sram_report \n]
puts "SRAM clocks advanced: $advanced"
