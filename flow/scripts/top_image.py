import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: top_image.py LAYOUT.def KLAYOUT.lyt OUT.png [WIDTH]")
layout_file, tech_file, image_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

technology = db.Technology.create_technology("top_image")
technology.load(tech_file)
options = technology.load_layout_options

layout = db.Layout()
layout.read(layout_file, options)
top = layout.top_cell()

# MACRO SIZES
# Cells read from LEF abstracts carry no outline, so each instance is drawn at its LEF size
sizes = {}
for lef in re.findall(r"<lef-files>([^<]*)</lef-files>", open(tech_file).read()):
    name = None
    for line in open(os.path.join(os.path.dirname(os.path.abspath(layout_file)), lef)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name is not None:
            sizes[name] = (float(words[1]), float(words[3]))

# KINDS: (layer, fill colour, frame colour)
kinds = {
    "die": (1, 0xFFFFFF, 0x404040),
    "partition": (2, 0xB9D3EE, 0x3A6EA5),
    "bank": (3, 0xF2C57C, 0xB07A1E),
    "fence": (4, 0xD8F0D0, 0x4C9A3C),
    "cell": (5, 0x5A5A5A, 0x5A5A5A),
    "strap": (6, 0xD2B4DE, 0xD2B4DE),
    "metal4": (7, 0x9ED9CF, 0x9ED9CF),
    "metal5": (8, 0xF4B6A6, 0xF4B6A6),
    "top_metal1": (9, 0xB8D98C, 0xB8D98C),
}

picture = db.Layout()
picture.dbu = layout.dbu
picture_cell = picture.create_cell("picture")
layers = {name: picture.layer(number, 0) for name, (number, _, _) in kinds.items()}

# OUTLINE AND INSTANCES
picture_cell.shapes(layers["die"]).insert(top.bbox())
# Fill and decap cells cover every free site of a routed row, so they are left out. The kit has no tap or endcap cells.
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        continue
    if name == "gaillardia_band":
        kind = "partition"
    elif name.startswith("RM_IHPSG13"):
        kind = "bank"
    else:
        kind = "cell"
    box = db.DBox(0, 0, *sizes[name]).transformed(instance.dcplx_trans)
    picture_cell.shapes(layers[kind]).insert(box)

# POWER STRAPS
top_metal2 = layout.find_layer(134, 0)
if top_metal2 is not None:
    for shape in top.shapes(top_metal2).each():
        picture_cell.shapes(layers["strap"]).insert(shape.bbox())

# FENCES AND SUPPLIES
# The DEF's REGIONS section is not a layout shape, so the fences are read from its text
units = 1000
in_regions = False
supplies = set()
with open(layout_file) as text:
    for line in text:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["REGIONS"]:
            in_regions = True
        elif words[:2] == ["END", "REGIONS"]:
            in_regions = False
        elif in_regions and words[:1] == ["-"]:
            x1, y1, x2, y2 = [int(word) / units for word in words if word.isdigit()][:4]
            picture_cell.shapes(layers["fence"]).insert(db.DBox(x1, y1, x2, y2))
        elif words[:1] == ["-"] and re.search(r"\+ USE (POWER|GROUND)\b", line):
            supplies.add(words[1])

# SIGNAL ROUTES
# The DEF reader keeps the net name as property 1 and maps signal and supply wires to one layer, so the supplies
# are told apart by name. Vias stay in their own cells and are not drawn.
for kind, number in [("metal4", 50), ("metal5", 67), ("top_metal1", 126)]:
    routing = layout.find_layer(number, 0)
    if routing is None:
        continue
    for shape in top.shapes(routing).each():
        if shape.is_text() or shape.property(1) in supplies:
            continue
        picture_cell.shapes(layers[kind]).insert(shape.polygon)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
# Metal4 carries most of the logic column's local wiring, so it is drawn under the cells to keep the column readable
for name in ["die", "fence", "partition", "bank", "metal4", "cell", "metal5", "top_metal1", "strap"]:
    number, fill, frame = kinds[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.transparent = name == "strap"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = picture_cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(image_file, width, height)
print(f"wrote {image_file} ({width} x {height})")
