# ----------------------------------------------------------------------------
# handoff_readback.py : GDS and LEF read back against netlist and die
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

handoff, readback, def_file = sys.argv[1], sys.argv[2], sys.argv[3]
results = []


def report(name, faults, detail):
    state = "FAIL" if faults else "PASS"
    results.append(f"{state}  {name:<14} {detail}")
    for fault in faults[:20]:
        results.append(f"      {fault}")
    if len(faults) > 20:
        results.append(f"      and {len(faults) - 20} more")


# ============================================================================
# Netlist ports and die
# ============================================================================

ports = {}
text = open(os.path.join(handoff, "cmu.v")).read()
module = re.search(r"^module cmu \(.*?^endmodule", text, re.M | re.S)
if module is None:
    sys.exit("cmu.v holds no module cmu")
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                            module.group(0), re.M):
    if msb == "":
        ports[name] = direction
    else:
        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            ports[f"{name}[{bit}]"] = direction

die = None
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            die = [int(value) / def_units for value in match.groups()]
            break
if die is None:
    sys.exit(f"{def_file} has no DIEAREA")

# ============================================================================
# LEF
# ============================================================================

# Atom port north, router ports south, the rest west, as the floorplan
# places them; signal pins on the edge layers and supplies on M9.
def edge_of(name):
    if name.startswith("atom_"):
        return "north"
    if re.match(r"(pkt|crd)[01]_", name):
        return "south"
    return "west"


edge_layer = {"north": os.environ["PIN_LAYER_NS"], "south": os.environ["PIN_LAYER_NS"],
              "west": os.environ["PIN_LAYER_WE"]}

lef = open(os.path.join(handoff, "cmu.lef")).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.M | re.S):
    direction = re.search(r"DIRECTION (\w+) ;", body)
    use = re.search(r"USE (\w+) ;", body)
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, [float(value) for value in words[1:5]]))
    pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, shapes)

faults = []
if size is None or abs(float(size.group(1)) - (die[2] - die[0])) > 1e-3 or abs(float(size.group(2)) - (die[3] - die[1])) > 1e-3:
    faults.append(f"SIZE {size.groups() if size else 'missing'} is not the die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
lef_signals = {name for name, (direction, use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
for name in sorted(set(ports) - lef_signals):
    faults.append(f"port {name} has no LEF pin")
for name in sorted(lef_signals - set(ports)):
    faults.append(f"LEF pin {name} is no port of the netlist")
edges = {"north": 0, "south": 0, "west": 0}
for name in sorted(lef_signals & set(ports)):
    direction, use, shapes = pins[name]
    if direction != ports[name].upper():
        faults.append(f"{name} is {direction} in the LEF and {ports[name]} in the netlist")
    edge = edge_of(name)
    if len(shapes) != 1:
        faults.append(f"{name} has {len(shapes)} shapes")
        continue
    layer, (x0, y0, x1, y1) = shapes[0]
    if layer != edge_layer[edge]:
        faults.append(f"{name} is on {layer}, not {edge_layer[edge]}")
    touches = {"north": abs(y1 - die[3]) < 1e-3, "south": abs(y0 - die[1]) < 1e-3, "west": abs(x0 - die[0]) < 1e-3}
    if not touches[edge]:
        faults.append(f"{name} does not reach the {edge} edge ({x0} {y0} {x1} {y1})")
    else:
        edges[edge] += 1
supplies = {}
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if name not in pins or pins[name][1] != use:
        faults.append(f"supply pin {name} with USE {use} is missing")
        continue
    layers = {layer for layer, rect in pins[name][2]}
    supplies[name] = len(pins[name][2])
    if layers != {"M9"} or not supplies[name]:
        faults.append(f"supply pin {name} is on {sorted(layers)}, not on M9 alone")
report("lef", faults, f"{len(lef_signals)} signal pins for {len(ports)} ports, north {edges['north']}, "
       f"south {edges['south']}, west {edges['west']}, M9 straps VDD {supplies.get('VDD', 0)} VSS {supplies.get('VSS', 0)}")

# ============================================================================
# GDS
# ============================================================================

layout = db.Layout()
layout.read(os.path.join(handoff, "cmu.gds"))
faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["cmu"]:
    faults.append(f"top cells {tops}, not cmu alone")
top = layout.top_cell()
box = top.dbbox()
bounds = [box.left, box.bottom, box.right, box.top]
if any(abs(value - limit) > layout.dbu for value, limit in zip(bounds, die)):
    faults.append(f"bounding box {bounds} is not the die {die}")

# Layer numbers of the kit's stream map
metals = {f"M{index}": number for index, number in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), 1)}
vias = {f"V{index}": number for index, number in enumerate((21, 25, 35, 45, 55, 65, 75, 85), 1)}
present = []
for name, number in list(metals.items()) + list(vias.items()):
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        faults.append(f"{name} ({number}/0) holds no shape")
    else:
        present.append(name)

# The kit's SRAM has no layout, so its cell is the only empty one.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty != [os.environ["SRAM_MASTER"]]:
    faults.append(f"empty cells {empty}, not {os.environ['SRAM_MASTER']} alone")

# Every LEF pin is labelled at its place on the pin layer of the stream.
labels = {}
for layer_name, number in metals.items():
    index = layout.find_layer(number, 2)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((layer_name, shape.text_dpos.x, shape.text_dpos.y))
for name, (direction, use, shapes) in sorted(pins.items()):
    places = labels.get(name, [])
    placed = any(layer == label_layer and x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3
                 for layer, (x0, y0, x1, y1) in shapes for label_layer, x, y in places)
    if not placed:
        faults.append(f"{name} has no label on its LEF shape in the GDS")
report("gds", faults, f"top {top.name}, box {box.width():.3f} x {box.height():.3f} um against die "
       f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}, {len(present)} of 17 metal and via layers, "
       f"{len(labels)} labels, empty cells {empty}")

with open(readback, "a") as stream:
    stream.write("\n".join(results) + "\n")
print("\n".join(results))
