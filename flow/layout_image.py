import os
import pya

# INPUTS
definition = os.environ["IMAGE_DEF"]
picture = os.environ["IMAGE_PNG"]
width = int(os.environ.get("IMAGE_WIDTH", "900"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

# Cells are drawn from their LEF, since no GDS is read here.
options.lefdef_config.macro_resolution_mode = 1
masters = set()
for lef in options.lefdef_config.lef_files:
    with open(lef) as text:
        masters.update(line.split()[1] for line in text if line.startswith("MACRO "))

layout = pya.Layout()
layout.read(definition, options)
top = layout.top_cell()

# DRAWING
# The picture is redrawn from instance outlines by kind, because the cells'
# own layers and the supply grid would cover each other at this size.
drawing = pya.Layout()
drawing.dbu = layout.dbu
canvas = drawing.create_cell("picture")
# Each kind is drawn over the ones before it.
kinds = [
    ("die", 0xffffff, 0x202020),
    ("sram", 0x6aa84f, 0x274e13),
    ("logic", 0xb7b7b7, 0xb7b7b7),
    ("flop", 0x3c78d8, 0x3c78d8),
    ("gate", 0xf1c232, 0xf1c232),
    ("blockage", 0xe06666, 0xe06666),
    ("pin", 0xff0000, 0xff0000),
]
layers = {name: drawing.layer(index, 0) for index, (name, fill, frame) in enumerate(kinds)}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in masters or name.startswith("TAPCELL") or name.startswith("FILLER") or name.startswith("DECAP"):
        continue
    if name.startswith("fakeram"):
        kind = "sram"
    elif name.startswith(("SDFH", "DFF")):
        kind = "flop"
    elif name.startswith("ICG"):
        kind = "gate"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(instance.bbox())

for layer_info in layout.layer_infos():
    if layer_info.name == "PLACEMENT_BLK":
        canvas.shapes(layers["blockage"]).insert(top.shapes(layout.layer(layer_info)))
    elif layer_info.name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(layout.layer(layer_info)).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(int(0.8 / layout.dbu), int(0.8 / layout.dbu)))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
view.clear_layers()
for index, (name, fill, frame) in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 5 if name == "blockage" else 0
    properties.transparent = name == "blockage"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = top.bbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"layout_image: wrote {picture}, {width} x {height}")
