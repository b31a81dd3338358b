# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database, in a session of its own
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires, so it runs apart
# from any session that writes the database.
set stage_input $::env(EXTRACT_INPUT)
source $::env(SCRIPTS)/setup.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/$stage_input.spef
