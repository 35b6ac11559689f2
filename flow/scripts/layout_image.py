import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: layout_image.py LAYOUT.def KLAYOUT.lyt OUT.png [WIDTH]")
layout_file, tech_file, image_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

# LAYERS: (layer, datatype, fill colour, frame colour, pattern)
shown = [
    (189, 4, 0x9DB7D5, 0x5A7BA6, 1),    # die outline
    (67, 0, 0xE8B04A, 0xE8B04A, 1),     # Metal5
    (126, 0, 0xC0392B, 0xC0392B, 1),    # TopMetal1
    (134, 0, 0x7D3C98, 0x7D3C98, 1),    # TopMetal2
    (10, 2, 0x000000, 0x000000, 0),     # Metal2 pins
    (30, 2, 0x000000, 0x000000, 0),     # Metal3 pins
]

technology = db.Technology.create_technology("layout_image")
technology.load(tech_file)

view = lay.LayoutView()
view.load_layout(layout_file, technology.load_layout_options, "layout_image", True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "true")
view.set_config("inst-color", "#5a7ba6")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "true")
view.clear_layers()
for layer, datatype, fill, frame, pattern in shown:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(image_file, width, height)
print(f"wrote {image_file} ({width} x {height})")
