# ----------------------------------------------------------------------------
# bank_cuts.py : nets across each cut of the SRAM bank, by layer and by bus
# ----------------------------------------------------------------------------
#
# Reads a global-routed database and the segments that global_route wrote
# (write_global_route_segments). A cut is an upright line across the strip:
# the west edge of the bank, the middle of every SRAM and the middle of every
# channel. For each cut and routing layer it gives the tracks that the global
# route grid offers there (the capacity of one gcell column, after the layer
# adjustments and the blockages of the supply stacks), the tracks in use, and
# the nets whose route crosses the cut on that layer. The nets are then
# grouped into buses: each net is traced back through repair and hold
# buffers to the register or cell that drives it, and a bus is that driver's
# unit with the net's name stripped of its bit index.
#
# Usage: bank_cuts.py DATABASE SEGMENTS REPORT

import collections
import re
import sys

from openroad import Design, Tech

database, segments_path, report_path = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"{database} holds no global route grid")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
layer_names = [f"M{index}" for index in range(2, 8)]
layers = {name: block.getTech().findLayer(name) for name in layer_names}

# ============================================================================
# Cuts
# ============================================================================

srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
               key=lambda inst: inst.getBBox().xMin())
if len(srams) != 10:
    sys.exit(f"expected 10 SRAMs, found {len(srams)}")
cuts = [("bank west edge", srams[0].getBBox().xMin() - 1)]
for index, sram in enumerate(srams):
    box = sram.getBBox()
    cuts.append((f"SRAM {index + 1} middle", (box.xMin() + box.xMax()) // 2))
    if index % 2 == 0:
        east = srams[index + 1].getBBox()
        cuts.append((f"channel {index // 2 + 1}", (box.xMax() + east.xMin()) // 2))
cuts.sort(key=lambda cut: cut[1])


def column_of(x):
    for index in range(len(grid_x) - 1):
        if grid_x[index] <= x < grid_x[index + 1]:
            return index
    sys.exit(f"x {x} lies outside the gcell grid")


# ============================================================================
# Segments
# ============================================================================

# Each net: its name, then one segment a line, "x1 y1 layer1 x2 y2 layer2",
# between parentheses. A horizontal segment on one layer crosses a cut when
# its ends lie on either side.
crossings = {cut: collections.defaultdict(set) for cut in range(len(cuts))}
net = None
parsed = 0
with open(segments_path) as segments:
    for line in segments:
        line = line.strip()
        if not line:
            continue
        if line == "(":
            continue
        if line == ")":
            net = None
            continue
        fields = line.split()
        if len(fields) == 1:
            net = fields[0]
            continue
        if len(fields) != 6 or net is None:
            sys.exit(f"unparsed line in {segments_path}: {line}")
        x1, y1, layer1, x2, y2, layer2 = fields
        parsed += 1
        if layer1 != layer2 or y1 != y2:
            continue
        low, high = sorted((int(x1), int(x2)))
        for index, (_, x) in enumerate(cuts):
            if low < x < high:
                crossings[index][layer1].add(net)
if parsed == 0:
    sys.exit(f"{segments_path} holds no segments")

# ============================================================================
# Buses
# ============================================================================

BUFFER = re.compile(r"^(BUF|INV|HB)")


def unit_of(name):
    if "." not in name:
        return "top"
    return name.split(".")[0]


def origin(net_name):
    """The net that a chain of repair buffers starts from, and its driver."""
    seen = 0
    net = block.findNet(net_name)
    while net is not None and seen < 64:
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
                break
        if driver is None:
            return net.getName(), "port"
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if not BUFFER.match(master) or "." in inst.getName():
            return net.getName(), inst.getName()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if len(inputs) != 1:
            return net.getName(), inst.getName()
        net = inputs[0].getNet()
        seen += 1
    return net_name, "unknown"


bus_cache = {}


def bus_of(net_name):
    if net_name not in bus_cache:
        source, driver = origin(net_name)
        base = re.sub(r"\[\d+\]", "[]", source.replace("\\", ""))
        if re.search(r"(^|\.)_\d+_$", base) or base.startswith("net"):
            base = f"{unit_of(driver)} (logic)"
        bus_cache[net_name] = base
    return bus_cache[net_name]


# ============================================================================
# Report
# ============================================================================

report = open(report_path, "w")
report.write(f"nets across the cuts of the SRAM bank, {database}\n")
report.write("tracks: capacity of the gcell column at the cut (after adjustments and blockages);\n")
report.write("used: global route usage there; nets: nets whose route crosses the cut on the layer\n\n")
report.write(f"{'cut':18s} {'x (um)':>8s} " + " ".join(f"{name + ' tr/used/nets':>20s}" for name in layer_names) + "\n")
for index, (name, x) in enumerate(cuts):
    column = column_of(x)
    cells = []
    for layer_name in layer_names:
        layer = layers[layer_name]
        capacity = sum(grid.getCapacity(layer, column, row) for row in range(len(grid_y) - 1))
        usage = sum(grid.getUsage(layer, column, row) for row in range(len(grid_y) - 1))
        cells.append(f"{capacity:6.0f}/{usage:5.0f}/{len(crossings[index][layer_name]):5d}")
    report.write(f"{name:18s} {x / micron:8.1f} " + " ".join(f"{cell:>20s}" for cell in cells) + "\n")

report.write("\nbuses across each cut, all layers, largest first (nets)\n")
for index, (name, x) in enumerate(cuts):
    nets = set().union(*crossings[index].values()) if crossings[index] else set()
    counts = collections.Counter(bus_of(net) for net in nets)
    report.write(f"\n{name} at {x / micron:.1f} um: {len(nets)} nets\n")
    for bus, count in counts.most_common(14):
        report.write(f"  {count:6d}  {bus}\n")
report.close()
print(open(report_path).read())
