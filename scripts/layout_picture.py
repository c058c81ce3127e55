"""Draw a placed database's outlines as a PNG: klayout -zz -r layout_picture.py -rd boxes=F -rd png=F"""
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "cell", "macro", "pin"], 1)}

with open(boxes) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(value) for value in numbers)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
colors = {"die": 0x404040, "cell": 0x3c78d8, "macro": 0xe69138, "pin": 0xcc0000}
for kind, number in (("die", 1), ("cell", 2), ("macro", 3), ("pin", 4)):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colors[kind]
    node.frame_color = colors[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    if kind == "die":
        node.fill_color = 0xffffff
        node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, int(900 * 0.6))
