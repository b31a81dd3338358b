# ----------------------------------------------------------------------------
# layout_image.py : PNG picture of a placed or routed DEF
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

platform = os.environ["PLATFORM_DIR"]
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")),
    f"{platform}/lef/fakeram_256x128.lef",
]

# ============================================================================
# Read the placement
# ============================================================================

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_inst_names = True
options.lefdef_config = lefdef

placed = db.Layout()
placed.read(def_path, options)
top = placed.top_cell()

# ============================================================================
# Draw instances by kind
# ============================================================================

picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(20, 0)
tap_layer = picture.layer(3, 0)
macro_layer = picture.layer(4, 0)
clock_layer = picture.layer(5, 0)

# Cells of the units that the floorplan places in their own regions get a
# colour each, by the top instance in their name.
unit_layers = {
    "g_slice": picture.layer(6, 0), "u_slice_home": picture.layer(6, 0),
    "g_queue": picture.layer(7, 0), "u_home_select": picture.layer(7, 0),
    "u_drain": picture.layer(8, 0), "u_split": picture.layer(9, 0),
    "g_lane": picture.layer(10, 0), "u_sequencer": picture.layer(10, 0),
    "u_spline": picture.layer(11, 0), "u_intake": picture.layer(11, 0),
    "u_cfg": picture.layer(12, 0),
}

canvas.shapes(die_layer).insert(top.bbox())

# The cell abstracts carry no drawn shapes, so each outline comes from the
# size of its LEF macro.
sizes = {}
for path in lef_files:
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA"):
        continue
    if master.startswith("fakeram"):
        layer = macro_layer
    elif master.startswith("TAPCELL"):
        layer = tap_layer
    elif master.startswith(("ICG", "BUFx12", "BUFx16", "BUFx24")):
        layer = clock_layer
    else:
        name = str(next(iter(instance.properties().values()), "")).replace("\\", "")
        unit = name.split(".")[0].split("[")[0] if "." in name else ""
        layer = unit_layers.get(unit, cell_layer)
    width, height = sizes.get(master, (0.0, 0.0))
    canvas.shapes(layer).insert(db.DBox(0, 0, width, height).transformed(instance.dcplx_trans))

# ============================================================================
# Render
# ============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)

colours = {1: (0x000000, 1), 20: (0xc8d6e8, 0), 3: (0xb0b0b0, 0), 4: (0xd98c3a, 0), 5: (0xc0392b, 0),
           6: (0x2e7d32, 0), 7: (0x6a1b9a, 0), 8: (0xf9a825, 0), 9: (0x00838f, 0),
           10: (0x1565c0, 0), 11: (0x5d4037, 0), 12: (0xad1457, 0)}
for layer in view.each_layer():
    colour, pattern = colours[layer.source_layer]
    layer.fill_color = colour
    layer.frame_color = colour if pattern == 0 else 0x000000
    layer.dither_pattern = pattern
    layer.width = 1

view.max_hier()
view.zoom_fit()
box = top.dbbox()
height_px = max(120, int(width_px * box.height() / box.width()))
view.save_image(png_path, width_px, height_px)
print(f"wrote {png_path} ({width_px} x {height_px})")
