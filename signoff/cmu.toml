# ----------------------------------------------------------------------------
# cmu.toml : sign-off configuration of the charge-mapping unit
# ----------------------------------------------------------------------------

include = "signoff/cmu.limits.toml"
design  = "design.json"

# A flat block of about 100,000 cells: every tool time-out is tripled.
patience = 3

[files]
synth = "build/cmu/1_synth.v"
odb   = "build/cmu/final.odb"
gds   = "build/cmu/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cmu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmu_shift.sdc"]

# ----------------------------------------------------------------------------
# Queue SRAM
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout flow; before that scan_out is tied low and scan_en reaches only the clock gates"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["atom_data[84]", "atom_data[86]", "atom_data[87]", "atom_data[88]", "atom_data[89]", "atom_data[90]", "atom_data[91]", "atom_data[92]", "atom_data[93]", "atom_data[94]", "atom_data[95]"]
reason = "atom word bits 95:86 are reserved, and the box-start flag carries no action because a box-end closes every box"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable register (CREDIT_LIMIT) holds 10 bits, so write data above bit 9 is ignored"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "cmu_lane"
text   = ["end else if (rounded[23]) begin"]
reason = "lane saturation cannot be reached from legal inputs: the largest magnitude, at q = -2^23 with every weight at 43,691, is 2,485,608 against a limit of 4,194,303 (Gaylord-CMU specification, section 2.2)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous reset pins, each taken through two-flop synchronizers; rst_cfg_n is also synchronized into clk_core for the state that only a reset of both domains clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.request"]
reason = "register port request level from clk_cfg into clk_core, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.acknowledge"]
reason = "register port acknowledge level from clk_core into clk_cfg, four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.hold_we", "u_cfg.hold_addr", "u_cfg.hold_wdata"]
reason = "request fields held in clk_cfg while the request is high; clk_core loads them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.acknowledge_rdata"]
reason = "read data held in clk_core while the acknowledge is high; clk_cfg loads it through a clock gate enabled by the synchronized acknowledge"
