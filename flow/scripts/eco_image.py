import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import json

if len(sys.argv) < 6:
    sys.exit("usage: eco_image.py ECO.def EDIT_REPORT.json NETS KLAYOUT.lyt OUT.png [WIDTH]")
layout_file, report_file, nets_file, tech_file, image_file = sys.argv[1:6]
width = int(sys.argv[6]) if len(sys.argv) > 6 else 1200

technology = db.Technology.create_technology("eco_image")
technology.load(tech_file)
layout = db.Layout()
layout.read(layout_file, technology.load_layout_options)
top = layout.top_cell()

# MACRO SIZES
sizes = {}
for lef in re.findall(r"<lef-files>([^<]*)</lef-files>", open(tech_file).read()):
    name = None
    for line in open(os.path.join(os.path.dirname(os.path.abspath(layout_file)), lef)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name is not None:
            sizes[name] = (float(words[1]), float(words[3]))


# COMPONENTS AND THE CELLS THAT THE ECO TOOK
def components(path):
    units = 1000
    found = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                found[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                         match.group(5))
    return found


final = components(layout_file)
added = {entry["instance"] for entry in json.load(open(report_file))["taken"]}
missing = added - set(final)
if missing:
    sys.exit(f"taken cells missing from the layout: {sorted(missing)}")
eco_net_names = {line.strip().replace("\\", "") for line in open(nets_file) if line.strip()}


def box_of(entry):
    master, x, y, orient = entry
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return db.DBox(x, y, x + cell_width, y + cell_height)


region = db.DBox()
for name in added:
    region += box_of(final[name])
region = region.enlarged(25.0, 25.0)

# KINDS: (layer, fill colour, frame colour)
kinds = {
    "region": (1, 0xFFFFFF, 0x404040),
    "wire": (2, 0xDDE6EA, 0xDDE6EA),
    "eco_wire": (3, 0xF2A65A, 0xF2A65A),
    "cell": (4, 0x8C8C8C, 0x5A5A5A),
    "added": (5, 0xD1495B, 0x8E1B2C),
}
picture = db.Layout()
picture.dbu = layout.dbu
picture_cell = picture.create_cell("picture")
layers = {name: picture.layer(number, 0) for name, (number, _, _) in kinds.items()}
picture_cell.shapes(layers["region"]).insert(region)

# CELLS
# Fill and decap cells cover every free site, so they are left out
for name, entry in final.items():
    if entry[0].startswith(("sg13g2_fill_", "sg13g2_decap_")) or entry[0] not in sizes:
        continue
    box = box_of(entry)
    if not box.overlaps(region):
        continue
    picture_cell.shapes(layers["added" if name in added else "cell"]).insert(box & region)

# WIRES
# Metal2 to Metal5; the nets that the ECO routed are drawn over the others
for number in (10, 19, 30, 50, 67):
    routing = layout.find_layer(number, 0)
    if routing is None:
        continue
    for shape in top.shapes(routing).each_overlapping(region.to_itype(layout.dbu)):
        if shape.is_text():
            continue
        net = shape.property(1)
        kind = "eco_wire" if net is not None and str(net).replace("\\", "") in eco_net_names else "wire"
        picture_cell.shapes(layers[kind]).insert(shape.polygon)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name in ["region", "wire", "cell", "eco_wire", "added"]:
    number, fill, frame = kinds[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(region)

height = max(1, int(width * region.height() / region.width()))
view.save_image(image_file, width, height)
print(f"wrote {image_file} ({width} x {height}): {len(added)} cells taken, "
      f"region {region.width():.1f} x {region.height():.1f} um at ({region.left:.1f}, {region.bottom:.1f})")
