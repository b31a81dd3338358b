# ----------------------------------------------------------------------------
# long_wires.tcl : thin and upsize serial repeater chains
# ----------------------------------------------------------------------------

# repair_design buffers a long net with its smallest buffer at the spacing
# that the slew margin allows, which gave the drain's pick into a queue's
# read select a chain of 20 BUFx2 about 13 um apart, 507 ps for 260 um.
# Every chain of such repeaters whose length exceeds LONG_WIRE_MIN_UM keeps
# one repeater every LONG_WIRE_STEP_UM of its length, upsized to
# LONG_WIRE_BUF in its own threshold voltage, and loses the others. The kept
# repeaters stand where repair_design put them, which is always in rows,
# never over an SRAM.

proc long_wire_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc long_wire_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The one repeater that an output net drives, or NULL
proc long_wire_next {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return NULL
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return NULL
    }
    set load [[lindex $loads 0] getInst]
    if {[info exists ::long_wire_repeater([$load getName])]} {
        return $load
    }
    return NULL
}

proc thin_long_wires {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set step   [expr {$::env(LONG_WIRE_STEP_UM) * $dbu}]
    set length_min [expr {$::env(LONG_WIRE_MIN_UM) * $dbu}]
    array unset ::long_wire_repeater

    # Repeaters of long nets, by the name that repair_design gives them
    foreach inst [$block getInsts] {
        if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[[[$inst findITerm A] getNet] getSigType] ne "CLOCK"} {
            set ::long_wire_repeater([$inst getName]) $inst
        }
    }
    set followers [dict create]
    foreach name [array names ::long_wire_repeater] {
        set next [long_wire_next $::long_wire_repeater($name)]
        if {$next ne "NULL"} {
            dict set followers [$next getName] 1
        }
    }

    set removed {}
    set chains 0
    set kept 0
    foreach name [lsort [array names ::long_wire_repeater]] {
        if {[dict exists $followers $name]} {
            continue
        }

        # The chain from its first repeater, and the point that feeds it
        set chain [list $::long_wire_repeater($name)]
        while {[set next [long_wire_next [lindex $chain end]]] ne "NULL"} {
            lappend chain $next
        }
        set driver [[[lindex $chain 0] findITerm A] getNet]
        set source [long_wire_center [lindex $chain 0]]
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [long_wire_center [$iterm getInst]]
            }
        }
        set points [list $source]
        foreach inst $chain {
            lappend points [long_wire_center $inst]
        }
        set length 0
        for {set i 1} {$i < [llength $points]} {incr i} {
            set length [expr {$length + [long_wire_distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]}]
        }
        if {[llength $chain] < 3 || $length < $length_min} {
            continue
        }
        incr chains

        # A repeater stays where the next one would lie beyond a step from
        # the last that stayed. The last of the chain always stays, so that
        # its loads keep their driver.
        set last $source
        set count [llength $chain]
        for {set i 0} {$i < $count} {incr i} {
            set inst [lindex $chain $i]
            set here [lindex $points [expr {$i + 1}]]
            set keep [expr {$i == $count - 1}]
            if {!$keep} {
                set further [lindex $points [expr {$i + 2}]]
                set keep [expr {[long_wire_distance $last $further] > $step}]
            }
            if {$keep} {
                set flavour [lindex [split [[$inst getMaster] getName] _] end]
                set master [[ord::get_db] findMaster "$::env(LONG_WIRE_BUF)_ASAP7_75t_$flavour"]
                $inst swapMaster $master
                set last $here
                incr kept
            } else {
                lappend removed [$inst getName]
            }
        }
    }

    # remove_buffers with no names strips every buffer, so it runs only on a
    # list that is known not to be empty.
    if {[llength $removed] > 0} {
        remove_buffers {*}$removed
    }
    puts "long wires: $chains chains, $kept repeaters kept as $::env(LONG_WIRE_BUF), [llength $removed] removed"
}
