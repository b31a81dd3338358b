# ----------------------------------------------------------------------------
# pdn.tcl : power grid on M1, M2, M8 and M9
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/2_floorplan.odb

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
# their stacks. Channel rows are short, so each channel gets a strap pair of
# its own.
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

proc strap_pair {centre} {
    global width spacing pair core_x
    add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch [expr {2 * $pair}] \
        -offset [expr {$centre - $core_x - $pair / 2}] -number_of_straps 1
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set srams [lsort -real -index 0 $srams]

# One pair over each SRAM and one in every gap between SRAMs that holds rows
set previous {}
foreach sram $srams {
    lassign $sram left right
    strap_pair [expr {($left + $right) / 2}]
    if {$previous ne {} && $left - $previous > 2 * $::env(MACRO_HALO)} {
        strap_pair [expr {($previous + $left) / 2}]
    }
    set previous $right
}

# Regular pitch over the rows west and east of the bank
set pitch  $::env(M9_PITCH)
set bank_x [lindex $srams 0 0]
set core_r [expr {double([$core xMax]) / $dbu}]
set reach  [expr {($bank_x - $::env(MACRO_HALO) - $core_x - $pair) / $pitch}]
for {set strap 0} {$strap <= int($reach)} {incr strap} {
    strap_pair [expr {$bank_x - $::env(MACRO_HALO) - $pair / 2 - $strap * $pitch}]
}
set west_last [expr {$bank_x - $::env(MACRO_HALO) - $pair / 2 - int($reach) * $pitch}]
set bank_r [lindex $srams end 1]
set reach  [expr {($core_r - $bank_r - $::env(MACRO_HALO) - $pair) / $pitch}]
for {set strap 0} {$strap <= int($reach)} {incr strap} {
    strap_pair [expr {$bank_r + $::env(MACRO_HALO) + $pair / 2 + $strap * $pitch}]
}
set east_last [expr {$bank_r + $::env(MACRO_HALO) + $pair / 2 + int($reach) * $pitch}]

# A pair at each end of the core, where the last pair of the regular pitch
# stands more than half a pitch from the edge. In run T1 the rails east of
# the last pair ran 21 um to the core edge, fed from one side, and the
# port buffers there dropped 70 mV of VDD (ir, VDD.voltage.csv).
if {$west_last - $core_x > $pitch / 2 + $pair / 2} {
    strap_pair [expr {$core_x + $pair / 2}]
}
if {$core_r - $east_last > $pitch / 2 + $pair / 2} {
    strap_pair [expr {$core_r - $pair / 2}]
}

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

write_db $::env(BUILD)/3_pdn.odb
