"""Draw a GDS as a PNG: klayout -zz -r gds_picture.py -rd gds=F -rd png=F [-rd width=N]"""
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Routing layers only, so that the picture shows the wiring and the macros
shown = {"M2": (20, 0x4a86e8), "M3": (30, 0x6aa84f), "M4": (40, 0xe69138), "M5": (50, 0xa64d79),
         "M6": (60, 0x45818e), "M7": (70, 0xcc0000), "M8": (80, 0xb7b7b7), "M9": (90, 0x666666)}
view.clear_layers()
for name, (number, color) in shown.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
size = int(globals().get("width", 1600))
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(size * box.height() / box.width()))
view.save_image(png, size, height)
print(f"wrote {png} ({size} x {height})")
