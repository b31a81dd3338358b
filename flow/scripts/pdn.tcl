# ----------------------------------------------------------------------------
# pdn.tcl : power grid on M1, M2, M8 and M9
# ----------------------------------------------------------------------------

# The IR estimate sources this script on the database that it has open.
if {![info exists grid_on_open_database]} {
    read_db $::env(BUILD)/2_floorplan.odb
}

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M9 straps are the block's supply pins, and every M2 rail reaches them by
# a via stack where they cross. No strap runs along the rails, because a
# horizontal strap would stand over whole rails of the other net and cut
# their stacks. Most of the drop is along the rails between two stacks and
# grows with the square of the distance between pairs. The pairs stand at
# most M9_PITCH apart over the rows west and east of the bank, and at most
# CHANNEL_PAIR_PITCH apart in the channels, whose rows are less full.
set width   $::env(STRAP_WIDTH)
set spacing $::env(STRAP_SPACING)
set pair    [expr {2 * $width + $spacing}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]

# The offset places the centre line of the pair's first strap.
proc strap_pair {centre} {
    global width spacing pair core_x
    add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch [expr {2 * $pair}] \
        -offset [expr {$centre - $core_x - $pair / 2 + $width / 2}] -number_of_straps 1
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set srams [lsort -real -index 0 $srams]

# Pairs spread evenly over a span, at most M9_PITCH apart and at most half
# that from either end
proc spread_pairs {left right} {
    set span  [expr {$right - $left}]
    set count [expr {max(1, int(ceil($span / $::env(M9_PITCH) - 1e-6)))}]
    for {set index 0} {$index < $count} {incr index} {
        strap_pair [expr {$left + ($index + 0.5) * $span / $count}]
    }
}

# Pairs over the rows of a channel, one at each end of the rows and the
# rest evenly between them, at most CHANNEL_PAIR_PITCH apart. A stack takes
# about a quarter of the M4 and M6 tracks of its routing cell, and the buses
# are densest inside the slice columns, while the queue columns beside the
# SRAM pins and the boundary between two slices carry little (run G1). The
# end pairs stand 0.2 um inside the rows, because a strap that reached the
# ends of the rails lost its stacks in two thirds of the rows (run I15).
proc channel_pairs {left right} {
    global pair
    set first [expr {$left + $pair / 2 + 0.2}]
    set last  [expr {$right - $pair / 2 - 0.2}]
    set count [expr {max(1, int(ceil(($last - $first) / $::env(CHANNEL_PAIR_PITCH) - 1e-6)))}]
    for {set index 0} {$index <= $count} {incr index} {
        strap_pair [expr {$first + $index * ($last - $first) / $count}]
    }
}

# Over each SRAM and over the rows of each channel. The rails of a channel
# end at its keep-outs and are fed only from the channel's own pairs, and
# the rows of the south band under the bank are fed only where a pair
# crosses them.
set previous {}
foreach sram $srams {
    lassign $sram left right
    spread_pairs $left $right
    if {$previous ne {} && $left - $previous > 2 * $::env(MACRO_HALO)} {
        channel_pairs [expr {$previous + $::env(MACRO_HALO)}] [expr {$left - $::env(MACRO_HALO)}]
    }
    set previous $right
}

# Over the rows west and east of the bank, out to the core edges. In run T1
# the rails east of the last pair ran 21 um to the core edge, fed from one
# side, and the port buffers there dropped 70 mV of VDD.
set core_r [expr {double([$core xMax]) / $dbu}]
spread_pairs $core_x [expr {[lindex $srams 0 0] - $::env(MACRO_HALO)}]
spread_pairs [expr {[lindex $srams end 1] + $::env(MACRO_HALO)}] $core_r

# The kit's deck wants V6 cuts 45 nm apart, and pdngen's arrays stand 34 nm
# apart by default, so every connection whose stack passes V6 gets a cut
# pitch. The check after pdngen fails on any narrower V6 array.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch "$::env(GRID_CUT_PITCH) $::env(GRID_CUT_PITCH)"

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supply pins are M4 bars across the macro. M5 straps join every bar
# and M8 straps above them reach the M9 straps. The M5 to M8 stacks land on M6
# only under the few M8 straps, which leaves M6 free along the bank. The cut
# pitch of the V8 arrays keeps the deck's cut spacing.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_stripe -grid sram -layer M5 -width $::env(SRAM_STRAP_WIDTH) -spacing 1.0 \
    -pitch $::env(SRAM_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid sram -layer M8 -width $width -spacing $spacing -pitch $::env(M8_PITCH) -offset 4.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 2 -cut_pitch "$::env(GRID_CUT_PITCH) $::env(GRID_CUT_PITCH)"
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ============================================================================
# Checks and save
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

source $::env(SCRIPTS)/grid_cut_check.tcl

if {![info exists grid_on_open_database]} {
    write_db $::env(BUILD)/3_pdn.odb
}
