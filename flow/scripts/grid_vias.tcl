# ----------------------------------------------------------------------------
# grid_vias.tcl : V6 cut spacing of the power grid's via arrays
# ----------------------------------------------------------------------------

# pdngen spaces the V6 cuts of its arrays 34 nm apart, and the kit's deck
# wants 45 (V6.S.1-2-3). Each array keeps its rows and drops columns until
# the cuts stand 46 nm apart inside the old footprint, so no metal grows.
set block [ord::get_db_block]
set spacing_min 45
set spacing_new 46
set changed 0
foreach via [$block getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V6"} {
        continue
    }
    set cut_x  [$params getXCutSize]
    set cut_y  [$params getYCutSize]
    set rows   [$params getNumCutRows]
    set cols   [$params getNumCutCols]
    set span_x [expr {$cols * $cut_x + ($cols - 1) * [$params getXCutSpacing]}]
    set span_y [expr {$rows * $cut_y + ($rows - 1) * [$params getYCutSpacing]}]
    if {($cols < 2 || [$params getXCutSpacing] >= $spacing_min) && ($rows < 2 || [$params getYCutSpacing] >= $spacing_min)} {
        continue
    }
    while {$cols > 1 && $cols * $cut_x + ($cols - 1) * $spacing_new > $span_x} {
        incr cols -1
    }
    while {$rows > 1 && $rows * $cut_y + ($rows - 1) * $spacing_new > $span_y} {
        incr rows -1
    }
    set new_x [expr {$cols * $cut_x + ($cols - 1) * $spacing_new}]
    set new_y [expr {$rows * $cut_y + ($rows - 1) * $spacing_new}]
    $params setXCutSpacing $spacing_new
    $params setYCutSpacing $spacing_new
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    # The enclosures grow by what the cut array shrank, so the metal stays put.
    set grow_x [expr {($span_x - $new_x) / 2}]
    set grow_y [expr {($span_y - $new_y) / 2}]
    $params setXBottomEnclosure [expr {[$params getXBottomEnclosure] + $grow_x}]
    $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] + $grow_y}]
    $params setXTopEnclosure    [expr {[$params getXTopEnclosure] + $grow_x}]
    $params setYTopEnclosure    [expr {[$params getYTopEnclosure] + $grow_y}]
    $via setViaParams $params
    puts "grid via [$via getName]: [$params getNumCutRows] x [$params getNumCutCols] cuts, $spacing_new apart"
    incr changed
}
puts "grid vias with V6 cuts respaced: $changed"
