# ----------------------------------------------------------------------------
# floorplan.py : outline, SRAM bank, pins and taps of cmu
# ----------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/1_synth.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    status = design.evalTclString(f"set ::status [catch {{{command}}} ::message]")
    message = design.evalTclString("set ::message")
    if status != "0":
        sys.exit(f"{command.split()[0]} failed: {message}")
    return message


def microns(value):
    return value / dbu


def units(value):
    return int(round(value * dbu))


def area(inst):
    master = inst.getMaster()
    return microns(master.getWidth()) * microns(master.getHeight())


def unit_of(inst):
    top = inst.getName().replace("\\", "").split(".")[0]
    return top.split("[")[0]


def unit_area(names):
    total = 0.0
    for name in names.split():
        found = [inst for inst in block.getInsts() if unit_of(inst) == name]
        if not found:
            sys.exit(f"no cell of unit {name}")
        total += sum(area(inst) for inst in found)
    return total


# ============================================================================
# Sizes from the netlist
# ============================================================================

# The netlist reader escapes brackets in flattened names.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
by_name = {inst.getName().replace("\\", ""): inst for inst in macros}
srams = []
for name in env["SRAM_ORDER"].split():
    if name not in by_name:
        sys.exit(f"SRAM {name} not found")
    srams.append(by_name[name])
if len(macros) != len(srams):
    sys.exit(f"{len(macros)} macros in the netlist, {len(srams)} in SRAM_ORDER")

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)

site = block.getDb().findMaster(env["TAP_CELL"]).getSite()
site_width = microns(site.getWidth())
row_height = microns(site.getHeight())

sram_width = microns(srams[0].getMaster().getWidth())
sram_height = microns(srams[0].getMaster().getHeight())

# ============================================================================
# Outline
# ============================================================================

# The core is a fixed number of rows high. Its top edge sits on a multiple of
# the M4 pitch above the SRAM height, so that the flush SRAMs keep their pins
# on M4 tracks.
utilization = float(env["CORE_UTIL_PCT"]) / 100.0
margin = float(env["CORE_MARGIN"])
core_height = float(env["CORE_HEIGHT"])
rows = round(core_height / row_height)
if abs(rows * row_height - core_height) > 1e-6:
    sys.exit(f"core height {core_height} is not a whole number of rows")
if units(margin + core_height - sram_height) % units(0.048):
    sys.exit("SRAM tops flush with the core would leave their pins off the M4 tracks")

channels = [float(width) for width in env["CHANNELS"].split()]
if len(channels) * 2 != len(srams) or min(channels) < float(env["CHANNEL_MIN"]):
    sys.exit(f"channels {channels} do not give {len(srams) // 2} pairs of at least {env['CHANNEL_MIN']} um")
halo = float(env["MACRO_HALO"])
bank_width = len(srams) * sram_width + sum(channels)

west_end = unit_area(env["WEST_UNITS"])
spline = unit_area(env["SPLINE_UNITS"])
lanes = unit_area(env["LANE_UNITS"])
east = unit_area(env["EAST_UNITS"])


# At RTL freeze the outline is fixed: CORE_WIDTH then gives the core length,
# and the utilization that it gives is only checked.
def build_floorplan(taps):
    if env.get("CORE_WIDTH"):
        sites = int(round(float(env["CORE_WIDTH"]) / site_width))
        if abs(sites * site_width - float(env["CORE_WIDTH"])) > 1e-6:
            sys.exit(f"core width {env['CORE_WIDTH']} is not a whole number of sites")
    else:
        width = (cell_area + taps + macro_area) / (utilization * core_height)
        sites = int(width / site_width) + 1
    core = (margin, margin, margin + sites * site_width, margin + core_height)
    die = (0.0, 0.0, core[2] + margin, core[3] + margin)
    tcl(f"initialize_floorplan -site {site.getName()}"
        f" -die_area {{{' '.join(f'{v:.3f}' for v in die)}}}"
        f" -core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")
    tcl(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
    return core, die


# ============================================================================
# SRAM bank
# ============================================================================

# Pairs stand back to back from west to east. In each pair the west SRAM is
# mirrored (MY) so that both pin edges face the channel between them.
def place_bank(core):
    free = (core[2] - core[0]) - bank_width
    east_width = free * east / (west_end + spline + lanes + east)
    x = core[2] - east_width - bank_width
    y = core[3] - sram_height
    for pair, channel in enumerate(channels):
        west, east_sram = srams[2 * pair], srams[2 * pair + 1]
        for inst, orient, left in ((west, "MY", x), (east_sram, "R0", x + sram_width + channel)):
            inst.setPlacementStatus("PLACED")
            inst.setOrient(orient)
            inst.setLocation(units(left), units(y))
            inst.setPlacementStatus("FIRM")
        x += 2 * sram_width + channel
    return core[2] - east_width - bank_width, core[2] - east_width


# ============================================================================
# Taps
# ============================================================================

def remove_taps():
    for inst in list(block.getInsts()):
        if inst.getMaster().getName() == env["TAP_CELL"]:
            odb.dbInst.destroy(inst)


def insert_taps():
    tcl(f"tapcell -distance {env['TAP_DISTANCE']}"
        f" -tapcell_master {env['TAP_CELL']} -endcap_master {env['TAP_CELL']}"
        f" -halo_width_x {halo} -halo_width_y {halo}")
    return sum(area(inst) for inst in block.getInsts() if inst.getMaster().getName() == env["TAP_CELL"])


# Taps depend on the rows, which depend on the outline, so the outline is
# sized again with the measured tap area until utilization settles.
taps = 0.0
for attempt in range(4):
    core, die = build_floorplan(taps)
    bank = place_bank(core)
    remove_taps()
    measured = insert_taps()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    util = (cell_area + measured + macro_area) / core_area
    print(f"outline pass {attempt}: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um,"
          f" taps {measured:.1f} um2, utilization {100 * util:.2f}%")
    if abs(measured - taps) < 1.0:
        break
    taps = measured

if abs(util - utilization) > 0.002:
    sys.exit(f"utilization {100 * util:.2f}% misses {100 * utilization:.0f}%")

# The halo has no rows, and a hard blockage over it keeps global placement
# out of it as well.
for inst in srams:
    box = inst.getBBox()
    odb.dbBlockage_create(block,
                          max(box.xMin() - units(halo), units(core[0])), max(box.yMin() - units(halo), units(core[1])),
                          min(box.xMax() + units(halo), units(core[2])), min(box.yMax() + units(halo), units(core[3])))

# ============================================================================
# Pins
# ============================================================================

def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def place_row(names, layer, edge, start, pitch):
    for index, name in enumerate(names):
        if block.findBTerm(name) is None:
            sys.exit(f"port {name} not found")
        offset = start + index * pitch
        if edge in ("north", "south"):
            y = die[3] if edge == "north" else die[1]
            location, size = (offset, y), (0.024, 0.240)
        else:
            location, size = (die[0], offset), (0.240, 0.024)
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -force_to_die_boundary"
            f" -location {{{location[0]:.3f} {location[1]:.3f}}} -pin_size {{{size[0]} {size[1]}}}")


# Atom port on the north edge, centred above the intake and spline region.
west_part = bank[0] - core[0]
spline_centre = core[0] + west_part * (west_end + spline / 2) / (west_end + spline + lanes)
atom = ["atom_valid", "atom_ready"] + bus("atom_data", 96)
pitch_north = float(env["PIN_PITCH_N"])
place_row(atom, env["PIN_LAYER_NS"], "north",
          spline_centre - pitch_north * (len(atom) - 1) / 2, pitch_north)

# Packet ports and credits on the south edge, ending at the east core edge.
router = []
for port in ("0", "1"):
    router += [f"pkt{port}_valid"] + bus(f"pkt{port}_dest", 3) + bus(f"pkt{port}_data", 128)
    router += [f"crd{port}_valid"] + bus(f"crd{port}_dest", 3)
pitch_south = float(env["PIN_PITCH_S"])
east_centre = (bank[1] + core[2]) / 2
start = min(east_centre - pitch_south * (len(router) - 1) / 2,
            core[2] - pitch_south * len(router))
place_row(router, env["PIN_LAYER_NS"], "south", start, pitch_south)

# Register port, scan, clocks and resets on the west edge, clocks in the middle.
west = (bus("scan_in", 16) + ["scan_en", "cfg_req", "cfg_we"] + bus("cfg_addr", 8) + bus("cfg_wdata", 32)
        + ["rst_core_n", "clk_core", "clk_cfg", "rst_cfg_n"]
        + ["cfg_ack"] + bus("cfg_rdata", 32) + bus("scan_out", 16))
pitch_west = int((core[3] - core[1]) / (len(west) + 1) / 0.048) * 0.048
place_row(list(reversed(west)), env["PIN_LAYER_WE"], "west", core[1] + pitch_west, pitch_west)

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    sys.exit(f"ports without a pin: {unplaced}")

# ============================================================================
# Checks and save
# ============================================================================

print(f"die  {die[2]:.3f} x {die[3]:.3f} um")
print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, aspect {(core[2] - core[0]) / (core[3] - core[1]):.2f}")
print(f"cells {len(cells)}, cell area {cell_area:.1f} um2, taps {measured:.1f} um2, macros {macro_area:.1f} um2")
print(f"utilization {100 * util:.2f}%")
print(f"unit areas: west end {west_end:.0f}, intake and spline {spline:.0f}, lanes {lanes:.0f}, drain {east:.0f} um2")
print(f"bank from x {bank[0]:.3f} to {bank[1]:.3f} um, channels {channels}")
print(f"atom pins centred at x {spline_centre:.3f} um")

for inst in srams:
    box = inst.getBBox()
    inside = (box.xMin() >= units(core[0]) and box.xMax() <= units(core[2])
              and box.yMin() >= units(core[1]) and box.yMax() <= units(core[3]))
    if not inside:
        sys.exit(f"SRAM {inst.getName()} leaves the core")

design.writeDb(f"{build}/2_floorplan.odb")
