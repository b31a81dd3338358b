# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and filler cells
# ----------------------------------------------------------------------------

set stage_input 7_grt
source $::env(SCRIPTS)/setup.tcl

# ============================================================================
# Detailed route
# ============================================================================

set_thread_count $::env(NUM_THREADS)
detailed_route \
    -output_drc $::env(REPORTS)/route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $::env(DRT_END_ITER) \
    -save_guide_updates \
    -verbose 1

# The route is saved before fill, so that a fill fault costs no routing.
write_db $::env(BUILD)/8_route_unfilled.odb

# ============================================================================
# Antennas and fill
# ============================================================================

# The kit's technology LEF has no antenna rules, so this check reports zero
# by construction. It stays in the flow for the record.
check_antennas -report_file $::env(REPORTS)/antenna.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

write_db $::env(BUILD)/8_route.odb
