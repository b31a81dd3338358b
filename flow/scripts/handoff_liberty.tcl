# ----------------------------------------------------------------------------
# handoff_liberty.tcl : Liberty timing model at one corner
# ----------------------------------------------------------------------------

# One corner a session. With both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip.
set corner $::env(VIEW_CORNER)
set label [dict get {slow ss fast ff} $corner]
set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib $libs {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

read_db $::env(BUILD)/final.odb
read_spef $::env(BUILD)/final.spef

# The standalone constraints without the port drivers, because
# write_timing_model counts a clock port's driving cell into every arc and so
# hides hold misses at the chip.
set model_sdc $::env(HANDOFF)/work/cmu_func_${label}_model.sdc
file mkdir [file dirname $model_sdc]
set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
set count [regsub -all -line {^set_driving_cell .*$} $text "" text]
if {!$count} {
    error "$::env(HANDOFF_SDC) sets no driving cell, so it is not the expected file"
}
set stream [open $model_sdc w]
puts -nonewline $stream $text
close $stream
read_sdc $model_sdc

write_timing_model -library_name cmu_$label -cell_name cmu $::env(HANDOFF)/cmu_$label.lib
