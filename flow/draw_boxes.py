# Draws the boxes written by dump_boxes.tcl as a PNG (klayout -zz -r).
import os
import pya

COLORS = {"die": 0x808080, "partition": 0xe8c15a, "sram": 0x3a8fd6, "cell": 0x9a9a9a, "flop": 0x2f9e44}
ORDER = ["die", "partition", "cell", "flop", "sram"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(ORDER)}
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind in ORDER:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{ORDER.index(kind) + 1}/0"
    properties.fill_color = COLORS[kind]
    properties.frame_color = COLORS[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))
