# ----------------------------------------------------------------------------
# grid_cut_check.tcl : V6 cut spacing of the power grid's via arrays
# ----------------------------------------------------------------------------
#
# Fails when any generated via array with V6 cuts stands its cuts closer than
# V6_SPACING_MIN (nm), the kit deck's V6.S.1-2-3, or when the grid has no V6
# array at all. Sourced by the grid stage; on its own:
#   openroad -exit with GRID_CHECK_DB set to a database.

if {[info exists ::env(GRID_CHECK_DB)]} {
    read_db $::env(GRID_CHECK_DB)
}
set block [ord::get_db_block]
# V6 cut spacing of every generated via array
set v6_narrow 0
set v6_arrays 0
foreach via [$block getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V6"} {
        continue
    }
    incr v6_arrays
    if {([$params getNumCutCols] > 1 && [$params getXCutSpacing] < $::env(V6_SPACING_MIN))
        || ([$params getNumCutRows] > 1 && [$params getYCutSpacing] < $::env(V6_SPACING_MIN))} {
        puts "grid via [$via getName]: [$params getNumCutRows] x [$params getNumCutCols] V6 cuts,\
              [$params getXCutSpacing] x [$params getYCutSpacing] apart"
        incr v6_narrow
    }
}
puts "V6 via arrays: $v6_arrays, of which $v6_narrow with cuts under $::env(V6_SPACING_MIN) nm apart"
if {$v6_arrays == 0} {
    error "the grid has no V6 via array"
}
if {$v6_narrow} {
    error "$v6_narrow V6 via arrays break the cut spacing"
}
