import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

release, properties, folder = sys.argv[1:4]

# KIT LAYERS BY NAME
kit = {}
for entry in ElementTree.parse(properties).iter("properties"):
    source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
    if source:
        kit.setdefault((entry.findtext("name") or "").strip(), (int(source.group(1)), int(source.group(2))))


def layer(layout, name):
    return layout.layer(*kit[name])


def is_logic(cell_name):
    return cell_name.startswith("sg13g2_") and not cell_name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))


def planted(name, change):
    layout = db.Layout()
    layout.read(release)
    top = layout.top_cell()
    print(f"{name}: {change(layout, top)}")
    layout.write(os.path.join(folder, f"{name}.gds"))


# METAL SHAPE MOVED IN THE TOP
def metal_moved(layout, top):
    shape = next(iter(top.shapes(layer(layout, "Metal2.drawing")).each()))
    before = str(shape)
    shape.transform(db.Trans(0, 200))
    return f"Metal2.drawing {before} moved up by 0.2 um"


# BASE SHAPE ADDED IN THE TOP
def base_added(layout, top):
    centre = top.bbox().center()
    box = db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 1000)
    top.shapes(layer(layout, "Activ.drawing")).insert(box)
    return f"Activ.drawing box {box} added"


# POLY ADDED INSIDE A STANDARD CELL
def cell_changed(layout, top):
    inst = next(inst for inst in top.each_inst() if is_logic(inst.cell.name))
    cell = inst.cell
    centre = cell.bbox().center()
    box = db.Box(centre.x - 65, centre.y - 65, centre.x + 65, centre.y + 65)
    cell.shapes(layer(layout, "GatPoly.drawing")).insert(box)
    return f"GatPoly.drawing box {box} added to {cell.name}"


# LOGIC INSTANCE MOVED BY ONE SITE
def instance_moved(layout, top):
    inst = next(inst for inst in top.each_inst() if is_logic(inst.cell.name) and inst.has_prop_id())
    before = inst.trans
    inst.transform(db.Trans(480, 0))
    return f"{layout.properties(inst.prop_id)} ({inst.cell.name}) moved from {before} to {inst.trans}"


os.makedirs(folder, exist_ok=True)
planted("metal_moved", metal_moved)
planted("base_added", base_added)
planted("cell_changed", cell_changed)
planted("instance_moved", instance_moved)

# UNREADABLE COPY
with open(release, "rb") as source, open(os.path.join(folder, "truncated.gds"), "wb") as target:
    target.write(source.read(1 << 20))
print("truncated: the first 1 MiB of the release's GDS")
