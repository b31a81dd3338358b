# ----------------------------------------------------------------------------
# floorplan_break.py : placed databases with one floorplan fault
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

FAULTS = ("sram_names", "sram_order", "sram_flush", "sram_fixed", "sram_grid", "sram_inside",
          "channels", "keep_out", "placed", "pin_layers", "taps_end", "taps_gap",
          "outline", "utilization", "slvt", "scan_enable")
if len(sys.argv) != 4 or sys.argv[3] not in FAULTS:
    sys.exit(f"usage: floorplan_break.py PLACED.odb OUT_DIR {'|'.join(FAULTS)}")
source_path, out_dir, fault = sys.argv[1:4]
floorplan_path = os.path.join(os.path.dirname(os.path.abspath(source_path)), "2_floorplan.odb")


# Settings are read from the flow's config.mk in the same way as the
# floorplan check reads them, so that a changed channel or halo moves the
# faults with it.
def settings(path):
    text = open(path).read().replace("\\\n", " ")
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and "$" not in match.group(2):
            found[match.group(1)] = match.group(2)
    return found


root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
config = settings(os.path.join(root, "flow", "config.mk"))


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"cannot read {path}")
    return database


database = load(floorplan_path if fault == "utilization" else source_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
               key=lambda inst: inst.getBBox().xMin())
if len(srams) < 10:
    sys.exit(f"{len(srams)} SRAMs in {source_path}")


def microns(value):
    return value / dbu


# A FIRM instance can't be moved, so it is released for the move and fixed
# again after it.
def shift(inst, dx, dy):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus(status)


def standard_cells():
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getName() != config["TAP_CELL"]
            and inst.getMaster().getType() != "CORE_SPACER" and inst.isPlaced()]


def report(text):
    print(f"{fault}: {text}")


# ============================================================================
# SRAM bank
# ============================================================================

if fault == "sram_names":
    target = srams[3]
    old = target.getName()
    target.rename(old.replace("u_macro", "u_spare"))
    report(f"{old} renamed {target.getName()}")

# Two SRAMs of the same orientation change places, so only their order differs.
elif fault == "sram_order":
    first, second = srams[2], srams[4]
    dx = second.getLocation()[0] - first.getLocation()[0]
    shift(first, dx, 0)
    shift(second, -dx, 0)
    report(f"{first.getName()} and {second.getName()} swapped")

elif fault == "sram_flush":
    row = 270
    shift(srams[5], 0, -row)
    report(f"{srams[5].getName()} moved {microns(row)} um south")

elif fault == "sram_fixed":
    srams[6].setPlacementStatus("PLACED")
    report(f"{srams[6].getName()} set to PLACED")

# Every location is on a 1 dbu grid, so the grid is raised to 2 dbu here.
elif fault == "sram_grid":
    tech = block.getTech()
    tech.setManufacturingGrid(2)
    odd = [inst.getName() for inst in srams if inst.getLocation()[0] % 2 or inst.getLocation()[1] % 2]
    report(f"manufacturing grid set to 2 dbu, {len(odd)} SRAMs at odd locations")

elif fault == "sram_inside":
    target = srams[-1]
    dx = core.xMax() - target.getBBox().xMax() + dbu
    shift(target, dx, 0)
    report(f"{target.getName()} moved {microns(dx)} um east, 1 um past the core")

# The second SRAM moves west until its facing channel is 1 um under the
# minimum, which also opens a gap at its back.
elif fault == "channels":
    channel_min = int(round(float(config["CHANNEL_MIN"]) * dbu))
    gap = srams[1].getBBox().xMin() - srams[0].getBBox().xMax()
    dx = gap - channel_min + dbu
    shift(srams[1], -dx, 0)
    report(f"{srams[1].getName()} moved {microns(dx)} um west, facing channel {microns(gap - dx)} um"
           f" against {microns(channel_min)} um")

# ============================================================================
# Cells
# ============================================================================

# One cell of the first channel is put 1 um off the SRAM's edge, inside the
# keep-out.
elif fault == "keep_out":
    halo = int(round(float(config["MACRO_HALO"]) * dbu))
    west, east = srams[0].getBBox(), srams[1].getBBox()
    candidates = [inst for inst in standard_cells()
                  if west.xMax() + halo < inst.getBBox().xMin() and inst.getBBox().xMax() < east.xMin() - halo
                  and west.yMin() < inst.getBBox().yMin()]
    if not candidates:
        sys.exit("no cell in the first channel")
    target = candidates[0]
    dx = west.xMax() + dbu - target.getBBox().xMin()
    shift(target, dx, 0)
    report(f"{target.getName()} moved to {microns(target.getBBox().xMin() - west.xMax())} um"
           f" east of {srams[0].getName()}, keep-out {microns(halo)} um")

elif fault == "placed":
    target = standard_cells()[0]
    target.setPlacementStatus("UNPLACED")
    report(f"{target.getName()} set to UNPLACED")

# Every RVT cell with an SLVT twin is swapped for it.
elif fault == "slvt":
    swapped = 0
    for inst in standard_cells():
        name = inst.getMaster().getName()
        if name.endswith("_R"):
            twin = database.findMaster(name[:-2] + "_SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
    report(f"{swapped} RVT cells swapped for SLVT")

# The scan enable of one scan flop is moved to a net of its own.
elif fault == "scan_enable":
    target = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    pin = target.findITerm("SE")
    pin.disconnect()
    pin.connect(odb.dbNet.create(block, "floorplan_break_se"))
    report(f"SE of {target.getName()} moved to an undriven net")

# ============================================================================
# Pins and taps
# ============================================================================

# A copy of the first signal pin's shape is added on M8.
elif fault == "pin_layers":
    layer = block.getTech().findLayer("M8")
    bterm = next(bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    pin = list(bterm.getBPins())[0]
    box = list(pin.getBoxes())[0]
    odb.dbBox.create(pin, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    report(f"{bterm.getName()} given a shape on M8")


def row_taps(row):
    box = row.getBBox()
    return sorted((inst for inst in block.getInsts()
                   if inst.getMaster().getName() == config["TAP_CELL"]
                   and inst.getBBox().yMin() == box.yMin()
                   and box.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box.xMax()),
                  key=lambda inst: inst.getBBox().xMin())


# A long row of the checkerboard is taken, where taps stand twice the tap
# distance apart. Some rows, ROW_0 among them, carry taps at the tap distance.
if fault in ("taps_end", "taps_gap"):
    distance = int(round(float(config["TAP_DISTANCE"]) * dbu))
    rows = sorted(block.getRows(), key=lambda row: row.getBBox().xMin() - row.getBBox().xMax())
    row, taps = None, []
    for candidate in rows:
        taps = row_taps(candidate)
        if len(taps) >= 3 and taps[1].getBBox().xMin() - taps[0].getBBox().xMin() > distance:
            row = candidate
            break
    if row is None:
        sys.exit("no row with taps in a checkerboard")

if fault == "taps_end":
    width = taps[0].getBBox().xMax() - taps[0].getBBox().xMin()
    shift(taps[0], width, 0)
    report(f"first tap of {row.getName()} moved {microns(width)} um east, off the row's end")

# Taps after the first move up against it until the gap to the next one is
# over twice the tap distance.
elif fault == "taps_gap":
    edge = taps[0].getBBox().xMax()
    for index in range(1, len(taps) - 1):
        shift(taps[index], edge - taps[index].getBBox().xMin(), 0)
        edge = taps[index].getBBox().xMax()
        gap = taps[index + 1].getBBox().xMin() - edge
        if gap > 2 * distance:
            break
    report(f"{index} tap{'s' if index > 1 else ''} of {row.getName()} moved west against the first,"
           f" {microns(gap)} um to the next"
           f" against {microns(2 * distance)} um")

# ============================================================================
# Outline
# ============================================================================

# The core grows one row to the south, past the height that the neighbours set.
elif fault == "outline":
    row = 1080
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin() - row, core.xMax(), core.yMax()))
    report(f"core lowered by {microns(row)} um, height {microns(core.yMax() - core.yMin() + row)} um")

# The floorplan's core loses a twentieth of its length, which raises its
# utilization by about 5%.
elif fault == "utilization":
    cut = (core.xMax() - core.xMin()) // 20
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - cut, core.yMax()))
    report(f"floorplan core shortened by {microns(cut)} um")

# ============================================================================
# Output
# ============================================================================

os.makedirs(out_dir, exist_ok=True)
placed_out = os.path.join(out_dir, os.path.basename(source_path))
floorplan_out = os.path.join(out_dir, "2_floorplan.odb")
for path in (placed_out, floorplan_out):
    if os.path.lexists(path):
        os.remove(path)
if fault == "utilization":
    odb.write_db(database, floorplan_out)
    os.symlink(os.path.abspath(source_path), placed_out)
else:
    odb.write_db(database, placed_out)
    os.symlink(floorplan_path, floorplan_out)
sys.stdout.flush()
os._exit(0)
