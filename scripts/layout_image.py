"""Layout picture of tmu: flip-flops coloured by unit, other cells grey, macros dark.

usage: python layout_image.py BOXES PNG   (BOXES from scripts/layout_boxes.tcl; needs the klayout module)
"""
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = ["u_pix_in", "u_addr1", "u_fetch1", "u_bump", "u_addr2", "u_fetch2", "u_env", "u_rob", "u_l2", "u_csr"]
COLOURS = ["#e6194b", "#f58231", "#3cb44b", "#4363d8", "#911eb4", "#42d4f4", "#f032e6", "#bfef45", "#9a6324", "#000075"]

boxes_path, png_path = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tmu")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "cell", "macro", "pin"] + UNITS, start=1)}

def box(x0, y0, x1, y1):
    return db.Box(int(float(x0) * 1000), int(float(y0) * 1000), int(float(x1) * 1000), int(float(y1) * 1000))

for line in open(boxes_path):
    fields = line.split()
    if fields[0] == "die":
        top.shapes(layers["die"]).insert(box(*fields[1:5]))
        continue
    kind, name, coords = fields[0], fields[1], fields[2:6]
    layer = layers["cell"]
    if kind == "macro":
        layer = layers["macro"]
    elif kind == "pin":
        layer = layers["pin"]
    elif kind == "flop":
        for unit in UNITS:
            if name.startswith(unit + "."):
                layer = layers[unit]
    top.shapes(layer).insert(box(*coords))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

def style(name, colour, dither):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.clear_layers()
style("die", "#000000", 1)
style("cell", "#d0d0d0", 0)
style("macro", "#404040", 0)
style("pin", "#ff0000", 0)
for unit, colour in zip(UNITS, COLOURS):
    style(unit, colour, 0)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, 620)
