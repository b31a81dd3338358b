# ----------------------------------------------------------------------------
# unit_regions.tcl : slices, queues and drain moved into their regions
# ----------------------------------------------------------------------------
#
# Left free, the global placer put four of the seven neighbor slices, the
# home slice and the write stages of six queues west of the bank, and the
# drain beside the spline unit (run T1, 5_dpl.odb), so that 128-bit write
# buses and slice logic crossed the bank on M6. The placer's own regions
# (dbRegion) diverged here (GPL-0307, run T2a): each region's density counted
# every blockage of the core. Instead, after a first placement the cells of
# each channel's units are mapped into their channel, keeping their order
# and rows, and held there while the rest is placed again around them.
# CHANNEL_UNITS lists the units of each channel from west to east, channels
# separated by ';'; EAST_UNITS go to the east end.

proc unit_region_boxes {} {
    set block [ord::get_db_block]
    set halo  [expr {int(round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron]))}]
    set core  [$block getCoreArea]
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set srams [lsort -integer -index 0 $srams]
    set boxes {}
    for {set pair 0} {$pair < [llength $srams] / 2} {incr pair} {
        set west [lindex $srams [expr {2 * $pair}]]
        set east [lindex $srams [expr {2 * $pair + 1}]]
        lappend boxes [list [expr {[lindex $west 1] + $halo}] [expr {[lindex $east 0] - $halo}]]
    }
    lappend boxes [list [expr {[lindex $srams end 1] + $halo}] [$core xMax]]
    return $boxes
}

# Cells of each region's units: for each region, one list of cells per unit,
# in the order the units are listed
proc unit_region_members {} {
    set lists [split $::env(CHANNEL_UNITS) ";"]
    lappend lists $::env(EAST_UNITS)
    set owner {}
    set index 0
    foreach units $lists {
        set position 0
        foreach unit $units {
            dict set owner $unit [list $index $position]
            incr position
        }
        incr index
    }
    set members {}
    foreach units $lists {
        lappend members [lrepeat [llength $units] {}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set dot [string first . $name]
        if {$dot < 0} {
            continue
        }
        set unit [string range $name 0 [expr {$dot - 1}]]
        if {[dict exists $owner $unit] && ![$inst isFixed] && ![[$inst getMaster] isBlock]} {
            lassign [dict get $owner $unit] region position
            set cells [lindex $members $region $position]
            lappend cells $inst
            lset members $region $position $cells
        }
    }
    foreach units $lists groups $members {
        foreach unit $units cells $groups {
            if {![llength $cells]} {
                error "no cell of $unit found"
            }
        }
    }

    # The split's broadcast copies serve one slice each, and the channel's
    # blockage would keep them west of the bank (run T7: TNS -129.8 ns at
    # detailed placement). A cell of a unit in CHANNEL_FOLLOWERS joins the
    # column of a held unit when every load of its outputs lies in that unit
    # or in cells that joined it, found over a few passes so that clock gates
    # follow their registers.
    set joined [dict create]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set dot [string first . $name]
        if {$dot > 0 && [string range $name 0 [expr {$dot - 1}]] in $::env(CHANNEL_FOLLOWERS)
                && ![$inst isFixed]} {
            lappend candidates $inst
        }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $candidates {
            if {[dict exists $joined [$inst getId]]} {
                continue
            }
            set target ""
            set valid 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal] && [[$sink getMTerm] getSigType] ne "CLOCK"} {
                        continue
                    }
                    set load [$sink getInst]
                    set load_name [string map {\\ {}} [$load getName]]
                    set load_dot [string first . $load_name]
                    set unit ""
                    if {[dict exists $joined [$load getId]]} {
                        set unit [dict get $joined [$load getId]]
                    } elseif {$load_dot > 0 && [dict exists $owner [string range $load_name 0 [expr {$load_dot - 1}]]]} {
                        set unit [string range $load_name 0 [expr {$load_dot - 1}]]
                    }
                    if {$unit eq "" || ($target ne "" && $unit ne $target)} {
                        set valid 0
                        break
                    }
                    set target $unit
                }
                if {!$valid} {
                    break
                }
            }
            if {$valid && $target ne ""} {
                dict set joined [$inst getId] $target
                lassign [dict get $owner $target] region position
                set cells [lindex $members $region $position]
                lappend cells $inst
                lset members $region $position $cells
            }
        }
    }
    puts "cells that follow a held unit: [dict size $joined] of [llength $candidates]"
    return $members
}

# Each unit gets a column of its region, in the order of CHANNEL_UNITS from
# west to east and as wide as its share of the cell width, so that a queue
# stands beside the pins of its SRAM and a slice keeps its own nets. Within
# its column a unit's cells are laid into the rows in the order of the first
# placement, bottom to top and west to east, spaced evenly to fill the rows,
# and held (FIRM) until release_unit_regions. Laid over the whole channel in
# one order instead, the units of a channel mixed, and global route crossed
# the middle of channels 3 to 5 with about 2,400 nets on M4 (run T2).
# The held cells must not overlap: with overlapping held cells the second
# placement stalled at an overflow of 0.88 (run T2a).
proc lay_cells {cells low high rows row_height site_width core row_orient} {
    set order {}
    set width_sum 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend order [list $y $x $inst]
        incr width_sum [[$inst getMaster] getWidth]
    }
    set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
    set fill [expr {1.02 * $width_sum / double($rows * ($high - $low))}]
    while 1 {
        if {$fill > 0.9} {
            error "a unit column from $low to $high is too full"
        }
        set places {}
        set row 0
        set cursor $low
        foreach entry $order {
            set width [[[lindex $entry 2] getMaster] getWidth]
            set x [expr {[$core xMin] + int(($cursor - [$core xMin]) / $site_width) * $site_width}]
            if {$x + $width > $high} {
                incr row
                set cursor $low
                set x $low
            }
            lappend places [list $x $row]
            set cursor [expr {$x + $width / $fill}]
        }
        if {$row < $rows} {
            break
        }
        set fill [expr {$fill * 1.05}]
    }

    # Each row takes its cells in the order of their first x, so that the
    # unit's first placement is compressed into the column, not scrambled
    # along it. In run T8 two-pin nets inside a slice column spanned 89 to
    # 96% of the x distance of random points. Rounding to sites can push the
    # last cell of a row past its end in the new order, so such a row is
    # spaced a little tighter.
    set by_row [dict create]
    foreach entry $order place $places {
        dict lappend by_row [lindex $place 1] $entry
    }
    set order {}
    set places {}
    dict for {row entries} $by_row {
        set sorted [lsort -integer -index 1 $entries]
        set row_fill $fill
        while 1 {
            set cursor $low
            set row_places {}
            foreach entry $sorted {
                set width [[[lindex $entry 2] getMaster] getWidth]
                set x [expr {[$core xMin] + int(($cursor - [$core xMin]) / $site_width) * $site_width}]
                lappend row_places [list $x $row]
                set cursor [expr {$x + $width / $row_fill}]
            }
            if {$x + $width <= $high || $row_fill >= 1.0} {
                break
            }
            set row_fill [expr {min(1.0, $row_fill * 1.02)}]
            incr ::unit_region_rows_tightened
        }
        if {$x + $width > $high} {
            error "a unit column row from $low to $high does not hold its cells"
        }
        lappend order {*}$sorted
        lappend places {*}$row_places
    }

    foreach entry $order place $places {
        set inst [lindex $entry 2]
        lassign $place x row
        set y [expr {[$core yMin] + $row * $row_height}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::unit_region_cells $inst
    }
    return $fill
}

proc hold_unit_regions {} {
    set block [ord::get_db_block]
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
    set row_orient {}
    foreach row_object [$block getRows] {
        lassign [$row_object getOrigin] row_x row_y
        dict set row_orient $row_y [$row_object getOrient]
    }
    set boxes [unit_region_boxes]
    set members [unit_region_members]
    if {[llength $boxes] != [llength $members]} {
        error "[llength $members] unit lists for [llength $boxes] regions"
    }
    set ::unit_region_cells {}
    set ::unit_region_blockages {}
    set ::unit_region_rows_tightened 0
    foreach box $boxes groups $members {
        lassign $box low high

        # Other units kept out while the held cells stay. With channels of
        # 26 to 42 um at a third full, the placer filled the free rows of
        # channel 1 with 3,800 lane cells (run T7a).
        lappend ::unit_region_blockages [odb::dbBlockage_create $block $low [$core yMin] $high [$core yMax]]
        set low  [expr {[$core xMin] + (($low - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {[$core xMin] + (($high - [$core xMin]) / $site_width) * $site_width}]
        set widths {}
        set total 0
        foreach cells $groups {
            set width 0
            foreach inst $cells {
                incr width [[$inst getMaster] getWidth]
            }
            lappend widths $width
            incr total $width
        }
        set left $low
        set used 0
        set fills {}
        foreach cells $groups width $widths {
            incr used $width
            set right [expr {[$core xMin] + int(($low + double($high - $low) * $used / $total - [$core xMin]) / $site_width) * $site_width}]
            lappend fills [format "%.1f-%.1f um %.0f%%" [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
                [expr {100 * [lay_cells $cells $left $right $rows $row_height $site_width $core $row_orient]}]]
            set left $right
        }
        puts [format "unit region %.1f to %.1f um: %d units, columns %s" \
            [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [llength $groups] [join $fills ", "]]
    }
    puts "unit column rows spaced tighter to hold x order: $::unit_region_rows_tightened steps"
}

proc release_unit_regions {} {
    foreach blockage $::unit_region_blockages {
        odb::dbBlockage_destroy $blockage
    }
    set ::unit_region_blockages {}
    foreach inst $::unit_region_cells {
        $inst setPlacementStatus PLACED
    }
    set ::unit_region_cells {}
}
