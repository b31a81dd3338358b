# Gaylord-CMU limits, from the specification
kind  = "block"
kit   = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                      # static drop per rail

[power]
macro_mw.fakeram_256x128 = 3.0       # each queue SRAM taken as 3 mW

[routing]
top_layer        = "M7"              # signals on M1 to M7
top_supply_layer = "M9"              # power on M8 and M9

# Clocks, functional mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# Clocks, scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Clock ports
[[timing.port]]
name     = ["clk_core", "clk_cfg"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

# Atom input, abutting particle store
[[timing.port]]
name      = "atom_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# Packet ports and credits, router across a channel
[[timing.port]]
name      = ["pkt0_*", "pkt1_*", "crd0_*", "crd1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Register port on clk_cfg
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Remaining ports (scan, resets), functional mode
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# Every port, scan shift at 100 MHz
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# Throughput on a uniformly filled box, no back-pressure
[[goal]]
figure = "bench_throughput_pct"
min    = 95.0

# Outline at RTL freeze: 53% starting utilization on the frozen netlist
[[goal]]
figure = "die_area_um2"
max    = 51436.0
