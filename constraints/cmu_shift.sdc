# ----------------------------------------------------------------------------
# cmu_shift.sdc : scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Both clocks come from the tester at 100 MHz.
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg  -period $shift_period [get_ports clk_cfg]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift holds the scan enable, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 5 [all_outputs]
set_load 5 [all_inputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The queue SRAM has a typical view only, so its delays and checks take 10%.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram
set_timing_derate -late  1.10 -cell_check $sram

# ============================================================================
# Port budgets
# ============================================================================

# Every port takes 40% of the shift period from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]
set budget    [expr {0.4 * $shift_period}]

# Chains 0 to 14 hold clk_core registers and chain 15 the clk_cfg ones.
set core_inputs  [get_ports {atom_valid atom_data[*] crd0_* crd1_* rst_core_n scan_en}]
set core_outputs [get_ports {atom_ready pkt0_* pkt1_*}]
set core_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
lappend core_inputs  {*}[get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
lappend core_outputs {*}[get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core_edge -max $budget $core_inputs
set_input_delay  {*}$core_edge -min 0       $core_inputs
set_output_delay {*}$core_edge -max $budget $core_outputs
set_output_delay {*}$core_edge -min 0       $core_outputs

set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] rst_cfg_n scan_in[15]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_input_delay  {*}$cfg_edge -max $budget $cfg_inputs
set_input_delay  {*}$cfg_edge -min 0       $cfg_inputs
set_output_delay {*}$cfg_edge -max $budget $cfg_outputs
set_output_delay {*}$cfg_edge -min 0       $cfg_outputs


# ============================================================================
# Clock domain crossings
# ============================================================================

# clk_core and clk_cfg stay unrelated in shift, and no chain crosses between
# them. Functional crossings keep the bound of the functional core period and
# hold is released because the two edges have no fixed phase.
set crossing_bound 943
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The reset pins are asserted asynchronously and feed only two-flop
# synchronizers: rst_core_n one in clk_core, rst_cfg_n one in clk_cfg and a
# second one in clk_core for the reset of both domains. Each pin is held to one
# shift period with hold released. Behind the input delay of 40%, each path
# from a pin into a clk_core synchronizer, the copy of rst_cfg_n included, is
# so held under shift_period - budget (6 ns), well inside the skew that resets
# 2 clk_core cycles of 10 ns apart allow (Gaylord-CMU specification, section
# 8.3), and the copy needs no bound of its own here.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
