# ----------------------------------------------------------------------------
# mirror.tcl : cell mirroring in a session of its own
# ----------------------------------------------------------------------------

# The stages that place cells (detailed placement, the clock tree, the setup
# and hold repairs on the tree) write their legal placement, and this session reads it
# and mirrors cells to shorten their nets. Run in the placing session itself,
# after the clock tree, optimize_mirroring mirrored 32,408 and 32,409
# instances in two runs of one stage on one input at twelve threads, whose
# databases before it were byte-identical; read from the written database in
# a fresh session it mirrored 32,410 in each of four runs, at one and at
# twelve threads, and wrote the same bytes (runs G3 to G8, Gaylord-CMU runs,
# record G). A fresh session repeats; the placing session's does not.
set stage_input $::env(MIRROR_INPUT)
source $::env(SCRIPTS)/setup.tcl

optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $::env(BUILD)/$::env(MIRROR_OUTPUT).odb
