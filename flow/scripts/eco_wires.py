import sys

import odb

DECODER = odb.dbWireDecoder
OPCODE_MASK = 0x1F
OPCODE_RECT = 14


def fail(message):
    print(f'ECO FAIL: {message}')
    sys.exit(1)


# WIRES
# Each path element of a routed net: a segment between two points, a via at a point, or a patch rectangle at a
# point. The router writes every element as a path of its own, and a pruned net is written back the same way, so
# its remaining shapes stay as they were.

def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == OPCODE_RECT:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return rects


def decode(net):
    wire = net.getWire()
    if wire is None:
        return []
    rects = raw_rects(wire)
    decoder = DECODER()
    decoder.begin(wire)
    elements = []
    layer = wire_type = rule = point = None
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            if op != DECODER.PATH:
                fail(f'{net.getName()}: path kind {op} is not handled')
            layer, wire_type, rule, point = decoder.getLayer(), decoder.getWireType(), None, None
        elif op == DECODER.RULE:
            rule = decoder.getRule()
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            if op == DECODER.POINT_EXT:
                x, y, extension = decoder.getPoint_ext()
            else:
                (x, y), extension = decoder.getPoint(), None
            if point is not None:
                elements.append({'kind': 'segment', 'layer': layer, 'type': wire_type, 'rule': rule,
                                 'points': [point, (x, y, extension)]})
            point = (x, y, extension)
        elif op == DECODER.TECH_VIA:
            via = decoder.getTechVia()
            elements.append({'kind': 'via', 'layer': layer, 'type': wire_type, 'rule': rule, 'via': via,
                             'points': [point]})
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif op == DECODER.VIA:
            fail(f'{net.getName()}: block via {decoder.getVia().getName()} is not handled')
        elif op == DECODER.RECT:
            elements.append({'kind': 'rect', 'layer': layer, 'type': wire_type, 'rule': rule,
                             'points': [point], 'delta': rects.pop(0)})
    if rects:
        fail(f'{net.getName()}: {len(rects)} patch rectangles left over')
    return elements


def width(element):
    return element['rule'].getWidth() if element['rule'] else element['layer'].getWidth()


def boxes(element):
    """Layer name and box of every metal shape of an element."""
    (x, y, extension), *rest = element['points']
    if element['kind'] == 'via':
        return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                for box in element['via'].getBoxes() if box.getTechLayer().getType() == 'ROUTING']
    if element['kind'] == 'rect':
        dx1, dy1, dx2, dy2 = element['delta']
        return [(element['layer'].getName(), (x + dx1, y + dy1, x + dx2, y + dy2))]
    x2, y2, extension2 = rest[0]
    half = width(element) // 2
    low = half if extension is None else extension
    high = half if extension2 is None else extension2
    if (x, y) > (x2, y2):
        x, y, x2, y2, low, high = x2, y2, x, y, high, low
    if y == y2:
        box = (x - low, y - half, x2 + high, y + half)
    else:
        box = (x - half, y - low, x + half, y2 + high)
    return [(element['layer'].getName(), box)]


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def overlaps(shapes, others):
    return any(layer == other_layer and touching(box, other_box)
               for layer, box in shapes for other_layer, other_box in others)


def pin_shapes(iterm):
    return [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for layer, rect in iterm.getGeometries()]


def encode(net, elements):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    if not elements:
        return
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for element in elements:
        if element['rule']:
            encoder.newPath(element['layer'], element['type'], element['rule'])
        else:
            encoder.newPath(element['layer'], element['type'])
        for x, y, extension in element['points']:
            if extension is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, extension)
        if element['kind'] == 'via':
            encoder.addTechVia(element['via'])
        elif element['kind'] == 'rect':
            encoder.addRect(*element['delta'])
    encoder.end()


def prune(net, removed_iterm, kept_iterms):
    """Removes the wire elements that served only the removed pin: from the pin outwards, each element whose removal
    leaves the kept pins joined goes, so a via that the net passes through on the pin goes too. Returns the removed
    elements, and whether the remaining wire still covers the pin on the layer above it, where a new connection
    would have to land."""
    elements = decode(net)
    shapes = [boxes(element) for element in elements]
    kept_shapes = [pin_shapes(iterm) for iterm in kept_iterms]
    count = len(elements)
    links = [set() for _ in range(count + len(kept_shapes))]
    for first in range(count):
        for second in range(first + 1, count):
            if overlaps(shapes[first], shapes[second]):
                links[first].add(second)
                links[second].add(first)
        for pin, pin_shape in enumerate(kept_shapes):
            if overlaps(shapes[first], pin_shape):
                links[first].add(count + pin)
                links[count + pin].add(first)

    def joined(removed):
        if len(kept_shapes) < 2:
            return True
        seen = {count}
        stack = [count]
        while stack:
            for other in links[stack.pop()] - seen:
                if other not in removed:
                    seen.add(other)
                    stack.append(other)
        return all(count + pin in seen for pin in range(len(kept_shapes)))

    removed_shapes = pin_shapes(removed_iterm)
    queue = [index for index in range(count) if overlaps(shapes[index], removed_shapes)]
    if not queue:
        fail(f'{net.getName()}: no wire reaches {removed_iterm.getInst().getName()}/{removed_iterm.getMTerm().getName()}')
    removed = set()
    while queue:
        index = queue.pop(0)
        if index in removed or any(other >= count for other in links[index]):
            continue
        removed.add(index)
        if not joined(removed):
            removed.discard(index)
            continue
        queue.extend(other for other in links[index] if other < count and other not in removed)
    remaining = [element for index, element in enumerate(elements) if index not in removed]
    encode(net, remaining)
    pin_layers = {layer for layer, _ in removed_shapes}
    if any(overlaps(boxes(element), removed_shapes) for element in remaining):
        fail(f'{net.getName()}: its wire still touches {removed_iterm.getInst().getName()}/'
             f'{removed_iterm.getMTerm().getName()}')
    above = [(layer_above(net, layer), box) for layer, box in removed_shapes]
    covered = any(overlaps(boxes(element), above) for element in remaining)
    return [elements[index] for index in sorted(removed)], covered


def layer_above(net, layer_name):
    tech = net.getBlock().getDb().getTech()
    layer = tech.findLayer(layer_name)
    routing = layer.getRoutingLevel()
    for candidate in tech.getLayers():
        if candidate.getType() == 'ROUTING' and candidate.getRoutingLevel() == routing + 1:
            return candidate.getName()
    return layer_name


def connected(net):
    """Every pin of the net reached by one tree of its wire elements."""
    elements = decode(net)
    iterms = [iterm for iterm in net.getITerms() if iterm.getSigType() not in ('POWER', 'GROUND')]
    if len(iterms) < 2:
        return True
    shapes = [boxes(element) for element in elements]
    nodes = len(elements) + len(iterms)
    links = [set() for _ in range(nodes)]
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if overlaps(shapes[first], shapes[second]):
                links[first].add(second)
                links[second].add(first)
        for pin, iterm in enumerate(iterms):
            if overlaps(shapes[first], pin_shapes(iterm)):
                links[first].add(len(elements) + pin)
                links[len(elements) + pin].add(first)
    seen = {len(elements)}
    stack = [len(elements)]
    while stack:
        for other in links[stack.pop()] - seen:
            seen.add(other)
            stack.append(other)
    return all(len(elements) + pin in seen for pin in range(len(iterms)))


def layer_summary(net):
    names = set()
    for element in decode(net):
        if element['kind'] == 'via':
            via = element['via']
            names.update((via.getName(), via.getBottomLayer().getName(), via.getTopLayer().getName()))
        else:
            names.add(element['layer'].getName())
    return sorted(names)
