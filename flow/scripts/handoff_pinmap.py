# ----------------------------------------------------------------------------
# handoff_pinmap.py : outline, pin map and supply straps of a database
# ----------------------------------------------------------------------------

# Writes the figures of the integration notes' outline, pin map and supply
# sections from one database: die and core, the signal pins of each edge in
# order (west to east on the north and south edges, north to south on the
# west edge) with their layer, span and pitch, and the M9 supply straps of
# each rail. Run with openroad -python: handoff_pinmap.py DATABASE REPORT

import re
import sys
from collections import OrderedDict

import odb

database_path, report_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
if odb.read_db(database, database_path) is None:
    sys.exit(f"cannot read {database_path}")
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


die = block.getDieArea()
core = block.getCoreArea()
lines = [f"database {database_path}", ""]
lines.append(f"die   {um(die.dx()):.3f} x {um(die.dy()):.3f} um, origin ({um(die.xMin()):.3f}, {um(die.yMin()):.3f})")
lines.append(f"core  {um(core.dx()):.3f} x {um(core.dy()):.3f} um, from ({um(core.xMin()):.3f}, {um(core.yMin()):.3f})"
             f", aspect {core.dx() / core.dy():.2f}")
lines.append(f"die area {um(die.dx()) * um(die.dy()):,.1f} um2")
lines.append("")


def edge_of(box):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def groups(names):
    """Consecutive bits of one bus joined into name[a:b]."""
    out = []
    for name in names:
        base, bit = split_name(name)
        if out and bit is not None and out[-1][0] == base and out[-1][2] is not None \
                and abs(bit - out[-1][2]) == 1 and (out[-1][3] in (0, bit - out[-1][2])):
            step = bit - out[-1][2]
            out[-1] = [base, out[-1][1], bit, step]
        else:
            out.append([base, bit, bit, 0])
    text = []
    for base, first, last, _ in out:
        if first is None:
            text.append(base)
        elif first == last:
            text.append(f"{base}[{first}]")
        else:
            text.append(f"{base}[{first}:{last}]")
    return text


edges = OrderedDict((name, []) for name in ("north", "south", "west", "east", "inside"))
straps = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            if net is not None and net.getSigType() in ("POWER", "GROUND"):
                straps.setdefault((bterm.getName(), layer), []).append(box)
                continue
            center_x = (box.xMin() + box.xMax()) / 2
            center_y = (box.yMin() + box.yMax()) / 2
            edges[edge_of(box)].append((bterm.getName(), layer, center_x, center_y,
                                        box.xMax() - box.xMin(), box.yMax() - box.yMin()))

for edge, pins in edges.items():
    if not pins:
        continue
    if edge == "west" or edge == "east":
        pins.sort(key=lambda pin: -pin[3])
        coords = [pin[3] for pin in pins]
        axis = "y"
    else:
        pins.sort(key=lambda pin: pin[2])
        coords = [pin[2] for pin in pins]
        axis = "x"
    steps = sorted({round(um(abs(b - a)), 3) for a, b in zip(coords, coords[1:])})
    layers = sorted({pin[1] for pin in pins})
    sizes = sorted({(round(um(pin[4]), 3), round(um(pin[5]), 3)) for pin in pins})
    lines.append(f"{edge} edge: {len(pins)} pins on {', '.join(layers)}, {axis} = {um(coords[0]):.3f} to {um(coords[-1]):.3f} um")
    lines.append(f"  pitches (um): {', '.join(f'{s:.3f}' for s in steps[:6])}{' ...' if len(steps) > 6 else ''}")
    lines.append(f"  pin shapes (um): {', '.join(f'{w} x {h}' for w, h in sizes)}")
    lines.append("  order: " + ", ".join(groups([pin[0] for pin in pins])))
    lines.append("")

for (name, layer), boxes in sorted(straps.items()):
    xs = sorted(box.xMin() for box in boxes)
    widths = sorted({round(um(box.xMax() - box.xMin()), 3) for box in boxes})
    gaps = [um(b - a) for a, b in zip(xs, xs[1:])]
    lines.append(f"{name} on {layer}: {len(boxes)} shapes, widths {widths} um, x = {um(xs[0]):.3f} to {um(xs[-1]):.3f} um"
                 + (f", gaps {min(gaps):.3f} to {max(gaps):.3f} um" if gaps else ""))
    spans = sorted({(round(um(box.yMin()), 3), round(um(box.yMax()), 3)) for box in boxes})
    lines.append(f"  y spans (um): {', '.join(f'{a} to {b}' for a, b in spans[:4])}")

if not any(edges.values()) or not straps:
    sys.exit("no signal pins or no supply pins found")
open(report_path, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
