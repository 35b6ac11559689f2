import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# Every datatype of these GDS layers is a metal layer; every other layer is a base layer
METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
EXAMPLES = 10


class Unreadable(Exception):
    pass


def kit_layers(path):
    try:
        entries = list(ElementTree.parse(path).iter("properties"))
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for entry in entries:
        name = (entry.findtext("name") or "").strip()
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    metal_numbers = {}
    for (number, datatype), name in names.items():
        if name.split(".")[0] in METAL_LAYERS and datatype == 0:
            metal_numbers[name.split(".")[0]] = number
    missing = [name for name in METAL_LAYERS if name not in metal_numbers]
    if missing:
        raise Unreadable(f"{path} gives no drawing layer for {', '.join(missing)}")
    return names, set(metal_numbers.values())


def read_layout(path):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"cannot read {path}: {len(tops)} top cells instead of one")
    return layout


def layer_indexes(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def layer_text(key):
    return f"{key[0]}/{key[1]}"


def shape_key(shape):
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_text():
        return ("text", shape.text)
    if shape.is_box() or shape.is_polygon():
        return ("polygon", shape.polygon)
    return ("other", str(shape))


def own_shapes(cell, index):
    if index is None:
        return Counter()
    return Counter(shape_key(shape) for shape in cell.shapes(index).each())


def trans_key(trans):
    return (trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)


def key_trans(key):
    return db.ICplxTrans(key[5], key[3], key[4], db.Vector(key[1], key[2]))


def instances(layout, cell):
    placed = Counter()
    for inst in cell.each_inst():
        child = layout.cell_name(inst.cell_index)
        for trans in inst.cell_inst.each_cplx_trans():
            placed[(child,) + trans_key(trans)] += 1
    return placed


def property_text(layout, prop_id):
    if not prop_id:
        return ""
    return " ".join(str(value) for _, value in layout.properties(prop_id))


def instance_names(layout, cell, keys):
    names = defaultdict(list)
    for inst in cell.each_inst():
        child = layout.cell_name(inst.cell_index)
        for trans in inst.cell_inst.each_cplx_trans():
            key = (child,) + trans_key(trans)
            if key in keys:
                names[key].append(property_text(layout, inst.prop_id))
    return names


def shape_nets(layout, cell, index, keys):
    nets = defaultdict(list)
    for shape in cell.shapes(index).each():
        key = shape_key(shape)
        if key in keys:
            nets[key].append(property_text(layout, shape.prop_id))
    return nets


class Hierarchy:
    def __init__(self, layout):
        self.layout = layout
        self.indexes = layer_indexes(layout)
        self.keys = {index: key for key, index in self.indexes.items()}
        self.flat = {}
        self.placed = {}

    def flat_counts(self, cell_index):
        if cell_index not in self.flat:
            cell = self.layout.cell(cell_index)
            counts = Counter()
            for index, key in self.keys.items():
                counts[key] += cell.shapes(index).size()
            children = Counter()
            for inst in cell.each_inst():
                children[inst.cell_index] += inst.size()
            for child, number in children.items():
                for key, count in self.flat_counts(child).items():
                    counts[key] += count * number
            self.flat[cell_index] = +counts
        return self.flat[cell_index]

    def placements(self, cell_index):
        if cell_index not in self.placed:
            cell = self.layout.cell(cell_index)
            if cell.is_top():
                self.placed[cell_index] = [db.ICplxTrans()]
            else:
                found = []
                for parent in cell.each_parent_inst():
                    outer = self.placements(parent.parent_cell_index())
                    for trans in parent.child_inst().cell_inst.each_cplx_trans():
                        found.extend(above * trans for above in outer)
                self.placed[cell_index] = found
        return self.placed[cell_index]


def microns(layout, value):
    return f"{value * layout.dbu:.3f}"


def describe_instance(layout, key, name):
    child, x, y, angle, mirror, magnification = key
    orientation = ("m" if mirror else "r") + f"{angle:g}" + (f" *{magnification:g}" if magnification != 1 else "")
    label = f"{name} ({child})" if name else child
    return f"{label} at {microns(layout, x)} {microns(layout, y)} {orientation}"


def describe_shape(layout, key, net):
    kind, shape = key
    box = shape.bbox() if kind != "other" else None
    text = f"{kind} {shape.string}" if kind == "text" else kind
    where = (f" {microns(layout, box.left)} {microns(layout, box.bottom)} {microns(layout, box.right)} "
             f"{microns(layout, box.top)}") if box is not None else f" {shape}"
    return text + where + (f" net {net}" if net else "")


def compare_cell(first, second, name):
    cell_first = first.layout.cell(name)
    cell_second = second.layout.cell(name)
    change = {"layers": {}, "instances": ({}, {})}
    for key in sorted(set(first.indexes) | set(second.indexes)):
        shapes_first = own_shapes(cell_first, first.indexes.get(key))
        shapes_second = own_shapes(cell_second, second.indexes.get(key))
        if shapes_first != shapes_second:
            change["layers"][key] = (shapes_first - shapes_second, shapes_second - shapes_first)
    placed_first = instances(first.layout, cell_first)
    placed_second = instances(second.layout, cell_second)
    if placed_first != placed_second:
        change["instances"] = (placed_first - placed_second, placed_second - placed_first)
    if change["layers"] or any(change["instances"]):
        return change
    return None


# XOR WINDOWS
# Every difference lies inside the boxes of the changed shapes and of the changed instances' cells, placed at
# every placement of their cell in either file, so both files are clipped to those windows before the XOR.
def add_windows(windows, hierarchies, name, boxes_by_layer):
    placements = {}
    for hierarchy in hierarchies:
        for trans in hierarchy.placements(hierarchy.layout.cell(name).cell_index()):
            placements.setdefault(trans_key(trans), trans)
    for key, boxes in boxes_by_layer.items():
        local = db.Region()
        for box in boxes:
            local.insert(box.enlarged(1, 1))
        local.merge()
        for trans in placements.values():
            windows[key].insert(local.transformed(trans))


def xor_area(first, second, key, window):
    window.merge()
    flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    regions = []
    for hierarchy in (first, second):
        index = hierarchy.indexes.get(key)
        if index is None:
            regions.append(db.Region())
            continue
        iterator = db.RecursiveShapeIterator(hierarchy.layout, hierarchy.layout.top_cell(), index, window, True)
        iterator.shape_flags = flags
        regions.append(db.Region(iterator) & window)
    if regions[0].is_empty() and regions[1].is_empty():
        return None
    return (regions[0] ^ regions[1]).area() * first.layout.dbu ** 2


def compare(first_path, second_path, names, metal_numbers):
    started = time.time()
    first = Hierarchy(read_layout(first_path))
    second = Hierarchy(read_layout(second_path))
    if first.layout.top_cell().name != second.layout.top_cell().name:
        raise Unreadable(f"the top cells differ: {first.layout.top_cell().name} and {second.layout.top_cell().name}")
    if abs(first.layout.dbu - second.layout.dbu) > 1e-12:
        raise Unreadable(f"the database units differ: {first.layout.dbu} and {second.layout.dbu} um")
    read_time = time.time() - started

    # CELL BY CELL
    started = time.time()
    cells_first = {cell.name for cell in first.layout.each_cell()}
    cells_second = {cell.name for cell in second.layout.each_cell()}
    changes = {}
    for name in sorted(cells_first & cells_second):
        change = compare_cell(first, second, name)
        if change:
            changes[name] = change

    # COUNTS BY LAYER
    counts = defaultdict(lambda: [0, 0])
    texts_only = defaultdict(lambda: True)
    unbounded = set()
    windows = defaultdict(db.Region)
    for name, change in changes.items():
        boxes = defaultdict(list)
        for key, differing in change["layers"].items():
            for side in (0, 1):
                counts[key][side] += sum(differing[side].values())
                for (kind, shape) in differing[side]:
                    if kind == "other":
                        unbounded.add(key)
                    if kind not in ("text", "other"):
                        texts_only[key] = False
                        boxes[key].append(shape.bbox())
        for side, hierarchy in ((0, first), (1, second)):
            for key, number in change["instances"][side].items():
                child = hierarchy.layout.cell(key[0])
                for layer, count in hierarchy.flat_counts(child.cell_index()).items():
                    counts[layer][side] += count * number
                    texts_only[layer] = False
                    layer_box = child.bbox(hierarchy.indexes[layer])
                    if not layer_box.empty():
                        boxes[layer].append(layer_box.transformed(key_trans(key)))
        add_windows(windows, (first, second), name, boxes)
    compare_time = time.time() - started

    # CHANGED AREA
    started = time.time()
    areas = {}
    for key in counts:
        if key in unbounded:
            areas[key] = "not computed"
        elif texts_only[key]:
            areas[key] = "text"
        else:
            area = xor_area(first, second, key, windows[key])
            areas[key] = "text" if area is None else f"{area:.6f}"
    area_time = time.time() - started

    # LAYER TABLE
    rows = []
    for key in sorted(set(first.indexes) | set(second.indexes)):
        kind = "metal" if key[0] in metal_numbers else "base"
        only_first, only_second = counts[key] if key in counts else (0, 0)
        area = areas.get(key, "0") if only_first or only_second else "0"
        rows.append((key, names.get(key, "-"), kind, only_first, only_second, area))
    base_changed = [row for row in rows if row[2] == "base" and (row[3] or row[4])]
    metal_changed = [row for row in rows if row[2] == "metal" and (row[3] or row[4])]

    def listed(changed):
        return ", ".join(f"{row[1]} ({layer_text(row[0])})" if row[1] != "-" else layer_text(row[0]) for row in changed)

    if base_changed:
        verdict = f"MASK CHANGES FAIL: base layers changed: {listed(base_changed)}"
    elif metal_changed:
        masks = sorted({row[1].split(".")[0] for row in metal_changed}, key=METAL_LAYERS.index)
        verdict = f"MASK CHANGES PASS: metal only, changed layers: {', '.join(masks)}"
    else:
        verdict = "MASK CHANGES PASS: no change on any layer"

    # REPORT
    top = first.layout.top_cell().name
    lines = [f"Mask changes of {top}",
             f"first:  {first_path} ({os.path.getsize(first_path)} bytes, {len(cells_first)} cells)",
             f"second: {second_path} ({os.path.getsize(second_path)} bytes, {len(cells_second)} cells)",
             verdict,
             f"layers changed: {len(base_changed)} base and {len(metal_changed)} metal of {len(rows)}",
             f"cells: {len(cells_second - cells_first)} added, {len(cells_first - cells_second)} removed, "
             f"{len(changes)} changed",
             f"run time: {read_time:.1f} s reading, {compare_time:.1f} s comparing, {area_time:.1f} s XOR",
             "",
             "Shapes are counted in the cell that holds them, and a changed instance counts every shape of the "
             "cell that it places. GDS properties (instance and net names) are not compared. The XOR area is "
             "the flat difference in the top cell.",
             "",
             "LAYERS",
             f"{'layer':<9} {'kit name':<22} {'class':<6} {'only first':>11} {'only second':>12} {'XOR um2':>14}"]
    for key, name, kind, only_first, only_second, area in rows:
        lines.append(f"{layer_text(key):<9} {name:<22} {kind:<6} {only_first:>11} {only_second:>12} {area:>14}")

    lines += ["", "CELLS"]
    for name in sorted(cells_second - cells_first):
        lines.append(f"added: {name}")
    for name in sorted(cells_first - cells_second):
        lines.append(f"removed: {name}")
    for name in sorted(changes, key=lambda cell: (cell != top, cell)):
        change = changes[name]
        placed = [len(hierarchy.placements(hierarchy.layout.cell(name).cell_index())) for hierarchy in (first, second)]
        removed, added = change["instances"]
        lines.append(f"changed: {name}, placed {placed[0]} and {placed[1]} times, "
                     f"instances {sum(removed.values())} only in first and {sum(added.values())} only in second")
        for key, differing in change["layers"].items():
            lines.append(f"  {names.get(key, '-')} ({layer_text(key)}): shapes {sum(differing[0].values())} only in "
                         f"first and {sum(differing[1].values())} only in second")
            for side, hierarchy, label in ((0, first, "only in first"), (1, second, "only in second")):
                shown = sorted(differing[side], key=str)[:EXAMPLES]
                nets = shape_nets(hierarchy.layout, hierarchy.layout.cell(name), hierarchy.indexes[key], set(shown)) \
                    if shown else {}
                for shape in shown:
                    net = " ".join(name for name in nets.get(shape, []) if name)
                    lines.append(f"    {label}: {describe_shape(hierarchy.layout, shape, net)}")
                if len(differing[side]) > EXAMPLES:
                    lines.append(f"    {label}: and {len(differing[side]) - EXAMPLES} more")
        for side, hierarchy, label in ((0, first, "only in first"), (1, second, "only in second")):
            shown = sorted(change["instances"][side])[:EXAMPLES]
            known = instance_names(hierarchy.layout, hierarchy.layout.cell(name), set(shown)) if shown else {}
            for key in shown:
                instance = " ".join(name for name in known.get(key, []) if name)
                lines.append(f"  instance {label}: {describe_instance(hierarchy.layout, key, instance)}")
            if len(change["instances"][side]) > EXAMPLES:
                lines.append(f"  instance {label}: and {len(change['instances'][side]) - EXAMPLES} more")
    if not changes and cells_first == cells_second:
        lines.append("none")
    return lines, verdict, 1 if base_changed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="release GDS")
    parser.add_argument("second", help="ECO GDS")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    started = time.time()
    try:
        names, metal_numbers = kit_layers(arguments.layers)
        lines, verdict, status = compare(arguments.first, arguments.second, names, metal_numbers)
    except Unreadable as error:
        verdict = f"MASK CHANGES FAIL: {error}"
        lines = [f"Mask changes of {arguments.first} and {arguments.second}", verdict]
        status = 2
    lines.append("")
    lines.append(f"total run time: {time.time() - started:.1f} s")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {arguments.report}")
    print(verdict)
    sys.exit(status)


if __name__ == "__main__":
    main()
