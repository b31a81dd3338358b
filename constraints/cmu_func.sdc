# ----------------------------------------------------------------------------
# cmu_func.sdc : functional mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set core_period 943
set cfg_period  5000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 2  [get_ports atom_*]
set_load 10 [get_ports {pkt0_* pkt1_* crd0_* crd1_*}]
set_load 5  [get_ports {clk_* rst_* cfg_* scan_*}]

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

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]

# Atom port, particle store abuts
set_input_delay  {*}$core_edge -max 380 [get_ports {atom_valid atom_data[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {atom_valid atom_data[*]}]
set_output_delay {*}$core_edge -max 380 [get_ports atom_ready]
set_output_delay {*}$core_edge -min 0   [get_ports atom_ready]

# Packet ports and credits, router across a channel
set_input_delay  {*}$core_edge -max 425 [get_ports {crd0_* crd1_*}]
set_input_delay  {*}$core_edge -min 0   [get_ports {crd0_* crd1_*}]
set_output_delay {*}$core_edge -max 425 [get_ports {pkt0_* pkt1_*}]
set_output_delay {*}$core_edge -min 0   [get_ports {pkt0_* pkt1_*}]

# Register port on clk_cfg
set_input_delay  {*}$cfg_edge -max 2000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$cfg_edge -min 0    [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_edge -max 2000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_edge -min 0    [get_ports {cfg_ack cfg_rdata[*]}]

# Scan and reset pins, 40% of the period
set core_budget [expr {0.4 * $core_period}]
set cfg_budget  [expr {0.4 * $cfg_period}]

# Chains 0 to 14 hold clk_core registers and chain 15 the clk_cfg ones.
set core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

set_input_delay  {*}$core_edge -max $core_budget [concat $core_scan_in [get_ports rst_core_n]]
set_input_delay  {*}$core_edge -min 0            [concat $core_scan_in [get_ports rst_core_n]]
set_output_delay {*}$core_edge -max $core_budget $core_scan_out
set_output_delay {*}$core_edge -min 0            $core_scan_out

set_input_delay  {*}$cfg_edge -max $cfg_budget [get_ports {scan_in[15] rst_cfg_n}]
set_input_delay  {*}$cfg_edge -min 0           [get_ports {scan_in[15] rst_cfg_n}]
set_output_delay {*}$cfg_edge -max $cfg_budget [get_ports scan_out[15]]
set_output_delay {*}$cfg_edge -min 0           [get_ports scan_out[15]]

# The scan enable counts from clk_core alone. Its clk_cfg registers see it as
# a crossing and take the crossing bound below.
set_input_delay {*}$core_edge -max $core_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0            [get_ports scan_en]

# ============================================================================
# Clock domain crossings
# ============================================================================

# clk_core and clk_cfg are asynchronous. Every crossing is a handshake whose
# strobes pass two-flop synchronizers beside held data, so each path is held to
# one core period to keep the held data ahead of its strobe, and hold is
# released because the two edges have no fixed phase.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The reset pins are asserted asynchronously and feed only two-flop
# synchronizers: rst_core_n one in clk_core, rst_cfg_n one in clk_cfg and a
# second one in clk_core for the reset of both domains. Each pin is held to one
# period of its own clock with hold released, which is the bound of its
# synchronizer on that clock. Their input delays count from the mean clock
# arrival, as every port budget does, and the bounds ignore clock latency, so
# the mean arrival is added to them; without it a pin would be left a negative
# share.
# With several corners loaded, as in the flow, the earliest mean is taken.
proc earliest_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals [lmap corner [dict keys $means] {mean_clock_arrival $clock $corner}]
    if {![llength $arrivals]} {
        return 0.0
    }
    return [tcl::mathfunc::min {*}$arrivals]
}
set_max_delay -ignore_clock_latency [expr {$core_period + [earliest_mean_arrival clk_core]}] -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency [expr {$cfg_period  + [earliest_mean_arrival clk_cfg]}]  -from [get_ports rst_cfg_n]

# The copy of rst_cfg_n in clk_core is held to the share of a core period that
# rst_core_n has behind its input delay, core_period - core_budget (565.8 ps),
# so that the two pins' paths into their clk_core synchronizers differ by less
# than the skew that resets 2 clk_core cycles apart allow (Gaylord-CMU
# specification, section 8.3). The bound counts from clk_cfg, so it adds that
# share to the pin's own input delay; the pin's bound above would allow 3 ns.
set cfg_reset_core_sync [get_cells {u_cfg_reset_core_sync.meta*}]
if {[llength $cfg_reset_core_sync] != 1} {
    error "the first flop of u_cfg_reset_core_sync is not found once"
}
set cfg_reset_core_bound [expr {$cfg_budget + $core_period - $core_budget + [earliest_mean_arrival clk_cfg]}]
set_max_delay -ignore_clock_latency $cfg_reset_core_bound -from [get_ports rst_cfg_n] -to $cfg_reset_core_sync
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
