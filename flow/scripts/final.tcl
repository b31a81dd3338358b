# ----------------------------------------------------------------------------
# final.tcl : extraction, final timing and hand-off netlist and views
# ----------------------------------------------------------------------------

set stage_input  $::env(FINAL_INPUT)
set stage_corners {slow fast}
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1

# ============================================================================
# Hand-off
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches from the wires.
write_db      $::env(BUILD)/final.odb
write_def     $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
write_verilog -include_pwr_gnd $::env(BUILD)/final_power.v
write_abstract_lef -bloat_occupied_layers $::env(BUILD)/cmu.lef

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
read_spef -corner slow $::env(BUILD)/final.spef
read_spef -corner fast $::env(BUILD)/final.spef

# The constraints are read on the extracted wires, since the port budgets
# count from the register nearest the mean clock arrival that they pick when
# they are read, as in sign-off's sessions.
read_constraints $::env(SDC_FUNC)
write_sdc $::env(BUILD)/final.sdc

# ============================================================================
# Reports
# ============================================================================

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/final_hold.txt
