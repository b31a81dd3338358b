# ----------------------------------------------------------------------------
# ir_estimate.tcl : static IR drop estimate of a placed database
# ----------------------------------------------------------------------------
#
# An estimate for comparing grids before routing, not the sign-off figure:
# vectorless activity, placement parasitics, the SRAMs at their Liberty power
# and every M9 strap as a source. IR_DB names the database.

set stage_input $::env(IR_DB)
source $::env(SCRIPTS)/setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance (PSM-0021); the extraction
# rules' figures are used.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_power_activity -input -activity 0.1
report_power
foreach net {VDD VSS} {
    analyze_power_grid -net $net -error_file $::env(REPORTS)/ir_$net.rpt -voltage_file $::env(REPORTS)/ir_$net.voltage.csv
}
