# ----------------------------------------------------------------------------
# detail_place.tcl : setup repair and legal placement
# ----------------------------------------------------------------------------

set stage_input 4_gpl
source $::env(SCRIPTS)/setup.tcl

read_constraints $::env(SDC_FUNC)

# ============================================================================
# Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES)

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
check_placement -verbose
# Mirroring follows in a session of its own (mirror.tcl).

# ============================================================================
# Reports and save
# ============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(BUILD)/5_dpl_placed.odb
