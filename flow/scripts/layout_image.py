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
cell_layer = picture.layer(2, 0)
tap_layer = picture.layer(3, 0)
macro_layer = picture.layer(4, 0)
clock_layer = picture.layer(5, 0)

canvas.shapes(die_layer).insert(top.bbox())

macro_width, macro_height = 16.72, 84.0
with open(f"{platform}/lef/fakeram_256x128.lef") as lef:
    for line in lef:
        if line.strip().startswith("SIZE"):
            words = line.split()
            macro_width, macro_height = float(words[1]), float(words[3])
            break
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("fakeram"):
        layer = macro_layer
    elif master.startswith("TAPCELL"):
        layer = tap_layer
    elif master.startswith(("ICG", "BUFx12", "BUFx16", "BUFx24")):
        layer = clock_layer
    else:
        layer = cell_layer
    box = instance.dbbox()
    if box.empty() and layer == macro_layer:
        # The macro abstract carries no drawn shapes, so its outline comes
        # from the LEF size.
        box = db.DBox(0, 0, macro_width, macro_height).transformed(instance.dcplx_trans)
    canvas.shapes(layer).insert(box)

# ============================================================================
# Render
# ============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)

colours = {1: (0x000000, 1), 2: (0x7fa6d6, 0), 3: (0xb0b0b0, 0), 4: (0xd98c3a, 0), 5: (0xc0392b, 0)}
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
