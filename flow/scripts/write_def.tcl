# ----------------------------------------------------------------------------
# write_def.tcl : DEF of the placed database for the layout picture
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/5_dpl.odb
write_def $::env(BUILD)/5_dpl.def
